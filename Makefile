# Brindisi-NHR resolver build
SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
JOBS ?= 4
OUT := build/signoff

# Include stage fragments
include flow/flow.mk
include flow/top.mk
include flow/checks.mk
-include model/model.mk

.PHONY: images help ci ci-model ci-top ci-slice ci-slice-flow ci-top-early test-model bench mutants early check-flow signoff-lock

help:
	@echo "make ci          checks that CI runs on every landing"
	@echo "make bench       signoff design and bench checks at both levels"
	@echo "make mutants     signoff mutant checks at both levels"
	@echo "make early       signoff early checks at both levels"
	@echo "make model       Murphi models (outside CI)"

# Check the lock
signoff-lock:
	signoff lock

# Test the reference model
test-model:
	$(PYTHON) -m pytest -q tests

# Run the bench at each level
bench:
	signoff run signoff/nhr_top.toml --only lock,design,bench -j $(JOBS) --out $(OUT)/nhr_top.bench
	signoff run signoff/nhr_slice.toml --only lock,design,bench -j $(JOBS) --out $(OUT)/nhr_slice.bench

# Draw mutants at each level
mutants:
	signoff run signoff/nhr_top.toml --only mutants -j $(JOBS) --out $(OUT)/nhr_top.mutants
	signoff run signoff/nhr_slice.toml --only mutants -j $(JOBS) --out $(OUT)/nhr_slice.mutants

# Judge constraints before routing
early: place-slice synth-top
	signoff run signoff/nhr_slice.toml --early build/nhr_slice/3_place.odb -j $(JOBS) --out $(OUT)/nhr_slice.early
	signoff run signoff/nhr_top.toml --early build/nhr_top/synth.v -j $(JOBS) --out $(OUT)/nhr_top.early

# Hold the placed slice to its floorplan targets
check-flow: place-slice
	openroad -exit -no_init -python scripts/check_floorplan.py build/nhr_slice/3_place.odb

# Run the landing checks, four groups side by side
CI_LOG := build/ci
ci:
	@rm -rf $(CI_LOG) && mkdir -p $(CI_LOG)
	@signoff lock
	-@$(MAKE) --no-print-directory -k -j 4 -O ci-model ci-top ci-slice ci-slice-flow ci-top-early
	@$(PYTHON) scripts/ci_summary.py $(CI_LOG)

# Record one check's outcome
# Commas in a command must be written $(comma), because call splits its arguments at commas.
comma := ,
define ci_step
	@echo "ci: $(1)"
	@if $(2) > $(CI_LOG)/$(1).log 2>&1; then echo "pass $(1)" >> $(CI_LOG)/results; tail -4 $(CI_LOG)/$(1).log; \
	else echo "fail $(1)" >> $(CI_LOG)/results; tail -30 $(CI_LOG)/$(1).log; fi
endef

ci-model:
	$(call ci_step,model,$(PYTHON) -m pytest -q tests)

ci-top:
	$(call ci_step,top-function,signoff run signoff/nhr_top.toml --only lock$(comma)design$(comma)bench$(comma)coverage -j $(JOBS) --out $(OUT)/nhr_top.function)
	$(call ci_step,top-mutants,signoff run signoff/nhr_top.toml --only mutants -j $(JOBS) --out $(OUT)/nhr_top.mutants)

ci-slice:
	$(call ci_step,slice-function,signoff run signoff/nhr_slice.toml --only lock$(comma)design$(comma)bench$(comma)coverage -j $(JOBS) --out $(OUT)/nhr_slice.function)
	$(call ci_step,slice-mutants,signoff run signoff/nhr_slice.toml --only mutants -j $(JOBS) --out $(OUT)/nhr_slice.mutants)

ci-slice-flow:
	$(call ci_step,slice-global-place,$(MAKE) --no-print-directory place-global-slice)
	$(call ci_step,slice-early,signoff run signoff/nhr_slice.toml --early build/nhr_slice/3_global_place.odb -j $(JOBS) --out $(OUT)/nhr_slice.early)
	$(call ci_step,slice-floorplan,openroad -exit -no_init -python scripts/check_floorplan.py build/nhr_slice/3_global_place.odb)
	$(call ci_step,slice-floorplan-cases,$(MAKE) --no-print-directory check-floorplan-cases CHECK_DB=build/nhr_slice/3_global_place.odb)

ci-top-early:
	$(call ci_step,top-synth,$(MAKE) --no-print-directory synth-top)
	$(call ci_step,top-early,signoff run signoff/nhr_top.toml --early build/nhr_top/synth.v -j $(JOBS) --out $(OUT)/nhr_top.early)
	$(call ci_step,top-bumps-cases,$(MAKE) --no-print-directory check-bumps-cases)

# Copy the layout pictures into the documents, scaled down
images: build/nhr_slice/3_place.png
	mkdir -p doc/images
	convert build/nhr_slice/3_place.png -resize 640x doc/images/nhr_slice_place.png
	if [ -f build/nhr_top/3_place.png ]; then convert build/nhr_top/3_place.png -resize 900x doc/images/nhr_top_place.png; fi
	if [ -f build/nhr_top/3_spine_congestion.png ]; then convert build/nhr_top/3_spine_congestion.png -resize 900x doc/images/nhr_top_spine_congestion.png; fi
	if [ -f $(TOP)/final.png ]; then convert $(TOP)/final.png -resize 900x doc/images/nhr_top_route.png; fi
	if [ -f build/nhr_slice/final.png ]; then convert build/nhr_slice/final.png -resize 640x doc/images/nhr_slice_route.png; fi

# Sign off from a clean checkout, outside CI
# Both levels are built to GDS first, side by side, the top from the committed slice views, then the top's views.
# After that every check runs even when another has failed, so that one run of several hours shows every failure, and
# the target fails at the end if any did. The main runs must end in SIGNOFF PASS. The shift runs judge power and IR drop alone, and end in
# SIGNOFF PARTIAL with nothing open or failed.
SIGNOFF_LOG := $(BUILD)/signoff_checks
signoff_verdict = signoff run $(1) -j $(JOBS) 2>&1 \
	| awk '{print; last = $$0} END {exit !(last ~ /^SIGNOFF (PASS|PARTIAL)/ && last !~ /(open|failed):/)}'

.PHONY: signoff
signoff: CI_LOG = $(SIGNOFF_LOG)
signoff:
	@rm -rf $(SIGNOFF_LOG) && mkdir -p $(SIGNOFF_LOG)
	signoff lock
	$(MAKE) --no-print-directory -j 2 gds-slice abstract-slice gds-top bumps-top
	$(MAKE) --no-print-directory views-top
	$(call ci_step,slice,$(call signoff_verdict,signoff/nhr_slice.toml --out $(OUT)/nhr_slice))
	$(call ci_step,slice-shift,$(call signoff_verdict,signoff/nhr_slice_shift.toml --only power$(comma)ir --out $(OUT)/nhr_slice_shift))
	$(call ci_step,top,$(call signoff_verdict,signoff/nhr_top.toml --out $(OUT)/nhr_top))
	$(call ci_step,top-shift,$(call signoff_verdict,signoff/nhr_top_shift.toml --only power$(comma)ir --out $(OUT)/nhr_top_shift))
	$(call ci_step,flat-timing,$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(SIGNOFF_LOG)/flat_timing)
	$(call ci_step,flat-timing-cases,$(MAKE) --no-print-directory flat-timing-cases FLAT_OUT=$(SIGNOFF_LOG)/flat_timing)
	$(call ci_step,check-targets,$(MAKE) --no-print-directory check-targets)
	$(call ci_step,check-targets-cases,$(MAKE) --no-print-directory check-targets-cases)
	$(call ci_step,check-ir,$(MAKE) --no-print-directory check-ir)
	$(call ci_step,check-ir-cases,$(MAKE) --no-print-directory check-ir-cases)
	$(call ci_step,scan-shift-sim,$(MAKE) --no-print-directory scan-shift-sim)
	$(call ci_step,scan-shift-sim-cases,$(MAKE) --no-print-directory scan-shift-sim-cases)
	$(call ci_step,check-chains,$(MAKE) --no-print-directory check-chains)
	$(call ci_step,check-chains-cases,$(MAKE) --no-print-directory check-chains-cases)
	$(call ci_step,check-hold-buffers,$(MAKE) --no-print-directory check-hold-buffers)
	$(call ci_step,check-hold-buffers-cases,$(MAKE) --no-print-directory check-hold-buffers-cases)
	$(call ci_step,check-top-chains,$(MAKE) --no-print-directory check-top-chains TOP_CHAINS_DB=$(TOP)/final.odb)
	$(call ci_step,check-top-chains-cases,$(MAKE) --no-print-directory check-top-chains-cases TOP_CHAINS_DB=$(TOP)/final.odb)
	$(call ci_step,scan-shift-sim-top,$(MAKE) --no-print-directory scan-shift-sim-top TOP_SHIFT_NETLIST=$(TOP)/final.v)
	$(call ci_step,scan-shift-sim-top-cases,$(MAKE) --no-print-directory scan-shift-sim-top-cases TOP_SHIFT_NETLIST=$(TOP)/final.v)
	$(call ci_step,check-reset-values,$(MAKE) --no-print-directory check-reset-values RESET_TOP_NETLIST=$(TOP)/final.v)
	$(call ci_step,check-reset-values-cases,$(MAKE) --no-print-directory check-reset-values-cases)
	$(call ci_step,reset-xsim,$(MAKE) --no-print-directory reset-xsim)
	$(call ci_step,reset-xsim-cases,$(MAKE) --no-print-directory reset-xsim-cases)
	$(call ci_step,check-abstract-top-cases,$(MAKE) --no-print-directory check-abstract-top-cases)
	$(call ci_step,test-pins-timing,$(MAKE) --no-print-directory test-pins-timing)
	$(call ci_step,test-pins-timing-cases,$(MAKE) --no-print-directory test-pins-timing-cases)
	@echo "signoff: $$(grep -c '^pass' $(SIGNOFF_LOG)/results) passed, $$(grep -c '^fail' $(SIGNOFF_LOG)/results) failed"
	@! grep '^fail' $(SIGNOFF_LOG)/results
