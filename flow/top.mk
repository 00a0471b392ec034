# Top stages

TOP ?= $(BUILD)/nhr_top
TOP_CORES ?= 12
TOP_ENV = DESIGN_DIR=flow/top BUILD_DIR=$(TOP) NUM_CORES=$(TOP_CORES)
TOP_OPENROAD := openroad -no_splash -threads $(TOP_CORES) -exit
TOP_OPENROAD_PYTHON := openroad -no_splash -threads $(TOP_CORES) -exit -no_init -python
TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SETTINGS := flow/top/settings.tcl $(FLOW_COMMON)
TOP_SDC := constraints/nhr_top/flow.sdc constraints/nhr_top/func.sdc
TOP_TIME = /usr/bin/time -a -o $(TOP)/stage_times.txt -f "$(1) %e s"

# The slice's abstract and slow-corner timing view
# The top reads the committed copies, so that it can be built beside the slice. The slice's sign-off run
# holds them equal to the ones that make abstract-slice writes.
TOP_SLICE_VIEW_DIR ?= views/nhr_slice
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEW_DIR)/nhr_slice.lef
TOP_SLICE_LIB ?= $(TOP_SLICE_VIEW_DIR)/nhr_slice_slow.lib
TOP_SLICE_ENV = SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB)

.PHONY: synth-top floorplan-top pdn-top place-global-top place-top check-top-floorplan check-top-floorplan-cases

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/2_pdn.odb
place-global-top: $(TOP)/3_global_place.odb
place-top: $(TOP)/3_place.odb

# Synthesis, with the slice as a black box
$(TOP)/synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_RTL) $(SLICE_RTL) flow/top/synth.tcl flow/common/synth.tcl flow/common/cell_report.py $(TOP_SETTINGS)

$(TOP)/synth.v: $(TOP)/synth.stamp
	@echo "synth-top: $(words $(TOP_RTL)) RTL files, nhr_slice kept as a black box"
	$(TOP_ENV) TMPDIR=/tmp SYNTH_FILES="$(TOP_RTL)" SLICE_FILES="$(SLICE_RTL)" $(call TOP_TIME,synth) \
		$(YOSYS) -l $(TOP)/synth.log -c flow/top/synth.tcl
	$(FLOW_PYTHON) flow/common/cell_report.py $(TOP)/synth_stat.json > $(TOP)/synth_cells.rpt
	@cat $(TOP)/synth_cells.rpt

# Floorplan
$(TOP)/floorplan.stamp: FORCE | $(TOP)/synth.v
	@$(STAMP) $@ $(TOP)/synth.v $(TOP_SLICE_LEF) doc/interface.rst flow/top/floorplan.tcl flow/top/slices.py \
		flow/top/pins.py flow/top/rows.tcl flow/common/flowdb.py $(TOP_SETTINGS)

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	$(TOP_ENV) $(TOP_SLICE_ENV) $(call TOP_TIME,floorplan) $(TOP_OPENROAD) -log $(TOP)/floorplan.log flow/top/floorplan.tcl
	$(TOP_ENV) $(call TOP_TIME,slices) $(TOP_OPENROAD_PYTHON) flow/top/slices.py $(TOP)/2_1_outline.odb $(TOP)/2_2_slices.odb
	$(TOP_ENV) $(call TOP_TIME,pins) $(TOP_OPENROAD_PYTHON) flow/top/pins.py $(TOP)/2_2_slices.odb doc/interface.rst \
		$(TOP)/2_3_pins.odb $(TOP)/pin_order.txt
	$(TOP_ENV) $(call TOP_TIME,rows) $(TOP_OPENROAD) -log $(TOP)/rows.log flow/top/rows.tcl

# Power grid
$(TOP)/pdn.stamp: FORCE | $(TOP)/2_floorplan.odb
	@$(STAMP) $@ $(TOP)/2_floorplan.odb flow/top/pdn.tcl scripts/check_top_floorplan.py $(TOP_SETTINGS)

$(TOP)/2_pdn.odb: $(TOP)/pdn.stamp
	$(TOP_ENV) $(call TOP_TIME,pdn) $(TOP_OPENROAD) -log $(TOP)/pdn.log flow/top/pdn.tcl
	$(TOP_OPENROAD_PYTHON) scripts/check_top_floorplan.py $@

# Bumps as sign-off's power sources, committed so that the sign-off configuration reads without a build
.PHONY: bumps-top
bumps-top: signoff/nhr_top.bumps.toml

signoff/nhr_top.bumps.toml: $(TOP)/2_pdn.odb flow/top/bump_pads.py
	$(TOP_ENV) $(TOP_OPENROAD_PYTHON) flow/top/bump_pads.py $< $(TOP)/bumps.toml $@

# Reject bumps closer than the pitch before the database is read
.PHONY: check-bumps-cases
check-bumps-cases:
	@if $(TOP_OPENROAD_PYTHON) flow/top/bump_pads.py no_database.odb tests/cases/bumps_too_close.toml /dev/null \
		> $(BUILD)/bumps_case.log 2>&1; then cat $(BUILD)/bumps_case.log; echo "check-bumps-cases: not rejected"; exit 1; fi
	@grep -q "closer than" $(BUILD)/bumps_case.log \
		|| { cat $(BUILD)/bumps_case.log; echo "check-bumps-cases: rejected for another reason"; exit 1; }
	@echo "check-bumps-cases: tests/cases/bumps_too_close.toml rejected"

# Placement
$(TOP)/global_place.stamp: FORCE | $(TOP)/2_pdn.odb
	@$(STAMP) $@ $(TOP)/2_pdn.odb $(TOP_SLICE_LIB) flow/top/global_place.tcl $(TOP_SDC) $(TOP_SETTINGS) \
		--value TOP_CORES=$(TOP_CORES)

$(TOP)/3_global_place.odb: $(TOP)/global_place.stamp
	$(TOP_ENV) $(TOP_SLICE_ENV) $(call TOP_TIME,global_place) $(TOP_OPENROAD) -log $(TOP)/global_place.log \
		flow/top/global_place.tcl

$(TOP)/place.stamp: FORCE | $(TOP)/3_global_place.odb
	@$(STAMP) $@ $(TOP)/3_global_place.odb $(TOP_SLICE_LIB) flow/top/place.tcl $(TOP_SDC) $(TOP_SETTINGS) \
		--value TOP_CORES=$(TOP_CORES)

$(TOP)/3_place.odb: $(TOP)/place.stamp
	$(TOP_ENV) $(TOP_SLICE_ENV) $(call TOP_TIME,place) $(TOP_OPENROAD) -log $(TOP)/place.log flow/top/place.tcl

# Scan
# The top's chains take the slice chains at the lengths of the slice's chain map, which must come from the same
# slice run as the views.
TOP_SLICE_CHAINS ?= $(TOP_SLICE_VIEW_DIR)/scan_chains.txt
.PHONY: scan-top scan-map-top check-top-chains check-top-chains-cases scan-shift-sim-top scan-shift-sim-top-cases

scan-top: $(TOP)/4_scan.odb
scan-map-top: doc/scan_map.txt

$(TOP)/scan.stamp: FORCE | $(TOP)/3_place.odb
	@$(STAMP) $@ $(TOP)/3_place.odb $(TOP_SLICE_LIB) $(TOP_SLICE_CHAINS) flow/top/scan.py flow/top/scan.tcl flow/slice/scan.py \
		flow/common/flowdb.py $(TOP_SDC) $(TOP_SETTINGS) --value TOP_CORES=$(TOP_CORES)

$(TOP)/4_scan.odb: $(TOP)/scan.stamp
	$(TOP_ENV) $(call TOP_TIME,scan_stitch) $(TOP_OPENROAD_PYTHON) flow/top/scan.py $(TOP)/3_place.odb $(TOP)/4_1_scan.odb \
		$(TOP)/scan_chains.txt $(TOP_SLICE_CHAINS)
	$(TOP_ENV) $(TOP_SLICE_ENV) $(call TOP_TIME,scan_place) $(TOP_OPENROAD) -log $(TOP)/scan.log flow/top/scan.tcl

$(TOP)/scan_chains.txt $(TOP)/4_scan.v: $(TOP)/4_scan.odb

# Chain map of the ordered segments, which the tree stage writes and every later database follows
TOP_CHAIN_MAP := $(TOP)/scan_chains_ordered.txt
$(TOP_CHAIN_MAP): $(TOP)/4_cts.odb

# Chain and phase map of the final database, written into the build folder and copied to the committed one
# Stages after the tree stage add only repeaters on the scan links. The map is written once the chain check has
# traced every chain of the final database through its elements in the map's order, parities and phases.
TOP_SCAN_MAP := $(TOP)/scan_map.txt
$(TOP_SCAN_MAP): $(TOP)/final.odb $(TOP_CHAIN_MAP) $(TOP_SLICE_CHAINS) flow/top/scan_map.py scripts/check_top_chains.py
	@$(TOP_OPENROAD_PYTHON) scripts/check_top_chains.py $< $(TOP_CHAIN_MAP) $(TOP_SLICE_CHAINS) > $(TOP)/scan_map_chains.log \
		2>&1 || true; cat $(TOP)/scan_map_chains.log
	@for item in coverage ends parity phases; do \
		grep -q "^PASS $$item:" $(TOP)/scan_map_chains.log \
			|| { echo "scan map: $< does not pass the chain check's $$item item"; exit 1; }; \
	done
	$(FLOW_PYTHON) flow/top/scan_map.py $(TOP_CHAIN_MAP) $@

doc/scan_map.txt: $(TOP_SCAN_MAP)
	cp $< $@

# Chain checks, on the database named or the tree stage's
TOP_CHAINS_DB ?= $(TOP)/4_cts.odb
check-top-chains: $(TOP_CHAINS_DB)
	$(TOP_OPENROAD_PYTHON) scripts/check_top_chains.py $< $(TOP_CHAIN_MAP) $(TOP_SLICE_CHAINS)

check-top-chains-cases: $(TOP_CHAINS_DB)
	@for case in tests/cases/scan_top_*.py; do \
		$(TOP_OPENROAD_PYTHON) scripts/check_top_chains.py $< $(TOP_CHAIN_MAP) $(TOP_SLICE_CHAINS) --case $$case \
			> $(TOP)/check_case.log 2>&1 \
			|| { cat $(TOP)/check_case.log; echo "check-top-chains-cases: $$case was not rejected"; exit 1; }; \
		echo "check-top-chains-cases: $$(tail -1 $(TOP)/check_case.log | sed 's/check_top_chains: //') ($$case)"; \
	done

# Shift simulation of the top netlist with the slice's
TOP_SHIFT_NETLIST ?= $(TOP)/final.v
TOP_SHIFT_SLICE_NETLIST ?= $(SLICE)/final.v
scan-shift-sim-top: $(TOP_SHIFT_NETLIST) $(TOP_SHIFT_SLICE_NETLIST)
	$(FLOW_PYTHON) scripts/scan_shift_sim.py $< $(TOP_CHAIN_MAP) --slice-netlist $(TOP_SHIFT_SLICE_NETLIST) \
		--work $(TOP)/scan_shift_sim --threads $(SHIFT_SIM_THREADS)

scan-shift-sim-top-cases: $(TOP_SHIFT_NETLIST) $(TOP_SHIFT_SLICE_NETLIST)
	@for case in tests/cases/flush_top_*.py; do \
		if $(FLOW_PYTHON) scripts/scan_shift_sim.py $< $(TOP_CHAIN_MAP) --slice-netlist $(TOP_SHIFT_SLICE_NETLIST) \
			--work $(TOP)/scan_shift_case --threads $(SHIFT_SIM_THREADS) --case $$case > $(TOP)/check_case.log 2>&1; then \
			cat $(TOP)/check_case.log; echo "scan-shift-sim-top-cases: $$case was not rejected"; exit 1; \
		fi; \
		grep -q 'chain flushes do not shift' $(TOP)/check_case.log \
			|| { cat $(TOP)/check_case.log; echo "scan-shift-sim-top-cases: $$case stopped before the flushes"; exit 1; }; \
		echo "scan-shift-sim-top-cases: $$(grep -c 'wrong$$' $(TOP)/check_case.log) flushes compared," \
			"$$(grep -o '[0-9]* chain flushes do not shift' $(TOP)/check_case.log) ($$case)"; \
	done

# Floorplan checks on the placed top, and on bad inputs
check-top-floorplan: $(TOP)/3_place.odb
	$(TOP_OPENROAD_PYTHON) scripts/check_top_floorplan.py $<

check-top-floorplan-cases: $(TOP)/2_pdn.odb
	@for case in tests/cases/top_*.py; do \
		$(TOP_OPENROAD_PYTHON) scripts/check_top_floorplan.py $< --case $$case > $(TOP)/check_case.log 2>&1 \
			|| { cat $(TOP)/check_case.log; echo "check-top-floorplan-cases: $$case was not rejected"; exit 1; }; \
		echo "check-top-floorplan-cases: $$(tail -1 $(TOP)/check_case.log | sed 's/check_top_floorplan: //') ($$case)"; \
	done

# Stages after placement read both corners of the slice's views and the layout settings
# The views must be written from a slice with its clock tree, whose latency the top's tree balances.
TOP_SLICE_FAST_LIB ?= $(TOP_SLICE_VIEW_DIR)/nhr_slice_fast.lib
TOP_SLICE_GDS ?= $(SLICE)/final.gds
TOP_SLICE_VIEWS = $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB)
TOP_LAYOUT_SETTINGS := flow/top/layout_settings.tcl constraints/nhr_top/layout.sdc flow/top/clock_lines.tcl flow/common/corners.tcl $(TOP_SETTINGS)
TOP_LAYOUT_ENV = $(TOP_ENV) $(TOP_SLICE_ENV) SLICE_FAST_LIB=$(TOP_SLICE_FAST_LIB)

.PHONY: cts-top global-route-top route-top eco-top final-top gds-top check-top-stream-cases
cts-top: $(TOP)/4_cts.odb
global-route-top: $(TOP)/5_1_grt.odb
route-top: $(TOP)/5_route.odb
eco-top: $(TOP)/5_1_eco.odb
final-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds

# Hold repair in the test modes, one mode and corner a session
# The arguments are the stage's name, the first session's input, the prefix of each session's output, the routed
# parasitics (none before routing) and the database that takes the last session's output.
TOP_TEST_REPAIRS := shift:SS shift:FF capture:SS capture:FF
define test_hold_repairs
	@input=$(2); for step in $(TOP_TEST_REPAIRS); do \
		mode=$${step%:*}; corner=$${step#*:}; output=$(3)_$${mode}_$${corner}.odb; \
		$(TOP_LAYOUT_ENV) TEST_STAGE=$(1) TEST_MODE=$$mode TEST_CORNER=$$corner TEST_INPUT=$$input \
			TEST_OUTPUT=$$output TEST_SPEF=$(4) \
			/usr/bin/time -a -o $(TOP)/stage_times.txt -f "$(1)_$${mode}_$${corner} %e s" \
			$(TOP_OPENROAD) -log $(TOP)/$(1)_$${mode}_$${corner}.log flow/top/test_hold.tcl || exit 1; \
		input=$$output; \
	done; cp $(TOP)/$$input $(5)
endef

# Clock tree and timing repair
# Once the tree is built, each top chain segment is ordered again by clock leaf net, so that few scan links join
# flops on different leaves and need hold buffers. Hold in the test modes is repaired after the functional repair.
$(TOP)/cts.stamp: FORCE | $(TOP)/4_scan.odb
	@$(STAMP) $@ $(TOP)/4_scan.odb $(TOP)/scan_chains.txt $(TOP_SLICE_VIEWS) flow/top/cts.tcl flow/top/scan_order.py \
		flow/top/scan.py flow/slice/scan.py flow/top/repair.tcl flow/top/test_hold.tcl \
		flow/top/eco_steps.tcl flow/top/test_views.tcl $(TOP_SDC) constraints/nhr_top/shift.sdc \
		constraints/nhr_top/capture.sdc $(TOP_LAYOUT_SETTINGS) --value TOP_CORES=$(TOP_CORES)

$(TOP)/4_cts.odb: $(TOP)/cts.stamp
	$(TOP_LAYOUT_ENV) $(call TOP_TIME,cts) $(TOP_OPENROAD) -log $(TOP)/cts.log flow/top/cts.tcl
	$(TOP_ENV) $(call TOP_TIME,scan_order) $(TOP_OPENROAD_PYTHON) flow/top/scan_order.py $(TOP)/4_1_cts.odb \
		$(TOP)/4_1_order.odb $(TOP)/scan_chains.txt $(TOP_CHAIN_MAP)
	$(TOP_LAYOUT_ENV) $(call TOP_TIME,repair) $(TOP_OPENROAD) -log $(TOP)/repair.log flow/top/repair.tcl
	$(call test_hold_repairs,repair,4_2_repair.odb,4_3,,$@)

# Global routing and its repairs, kept apart so that detailed routing can start again from them
$(TOP)/global_route.stamp: FORCE | $(TOP)/4_cts.odb
	@$(STAMP) $@ $(TOP)/4_cts.odb $(TOP_SLICE_VIEWS) flow/top/global_route.tcl $(TOP_SDC) $(TOP_LAYOUT_SETTINGS) \
		--value TOP_CORES=$(TOP_CORES)

$(TOP)/5_1_grt.odb: $(TOP)/global_route.stamp
	$(TOP_LAYOUT_ENV) $(call TOP_TIME,global_route) $(TOP_OPENROAD) -log $(TOP)/global_route.log flow/top/global_route.tcl

# Detailed routing
$(TOP)/route.stamp: FORCE | $(TOP)/5_1_grt.odb
	@$(STAMP) $@ $(TOP)/5_1_grt.odb flow/top/route.tcl flow/top/layout_settings.tcl --value TOP_CORES=$(TOP_CORES)

$(TOP)/5_route.odb: $(TOP)/route.stamp
	$(TOP_LAYOUT_ENV) $(call TOP_TIME,route) $(TOP_OPENROAD) -log $(TOP)/route.log flow/top/route.tcl

# Timing ECO on the routed top, with its extracted parasitics
# The functional repair runs at both corners, and the test modes' hold repair one mode and corner a session.
TOP_ECO_SCRIPTS := flow/top/extract.tcl flow/top/eco.tcl flow/top/test_hold.tcl flow/top/eco_steps.tcl \
	flow/top/test_views.tcl
$(TOP)/eco.stamp: FORCE | $(TOP)/5_route.odb
	@$(STAMP) $@ $(TOP)/5_route.odb $(TOP_SLICE_VIEWS) $(TOP_ECO_SCRIPTS) $(TOP_SDC) constraints/nhr_top/shift.sdc \
		constraints/nhr_top/capture.sdc $(TOP_LAYOUT_SETTINGS) --value TOP_CORES=$(TOP_CORES)

$(TOP)/5_1_test.odb: $(TOP)/eco.stamp
	$(TOP_LAYOUT_ENV) $(call TOP_TIME,extract) $(TOP_OPENROAD) -log $(TOP)/extract.log flow/top/extract.tcl
	$(TOP_LAYOUT_ENV) $(call TOP_TIME,eco) $(TOP_OPENROAD) -log $(TOP)/eco.log flow/top/eco.tcl
	$(call test_hold_repairs,eco,5_1_func.odb,5_1,$(TOP)/5_route.spef,$@)

# Route of the ECO, the changed nets alone
# The router can stop with DRT-1231 on a pin of a net that the ECO never touched. Each stopping pin's instance then
# has its nets routed again in the next try, up to five tries.
$(TOP)/eco_route.stamp: FORCE | $(TOP)/5_1_test.odb
	@$(STAMP) $@ $(TOP)/5_route.odb $(TOP)/5_1_test.odb flow/top/eco_nets.py flow/top/eco_route.tcl \
		$(TOP_LAYOUT_SETTINGS) --value TOP_CORES=$(TOP_CORES)

$(TOP)/5_1_eco.odb: $(TOP)/eco_route.stamp
	$(TOP_ENV) $(TOP_OPENROAD_PYTHON) flow/top/eco_nets.py $(TOP)/5_route.odb $(TOP)/5_1_test.odb $(TOP)/eco_nets.txt
	@rm -f $(TOP)/eco_route_stops.txt; for try in 1 2 3 4 5; do \
		echo "eco route: try $$try"; \
		$(TOP_LAYOUT_ENV) $(call TOP_TIME,eco_route_$$try) $(TOP_OPENROAD) -log $(TOP)/eco_route_$$try.log \
			flow/top/eco_route.tcl && exit 0; \
		grep -q 'DRT-1231' $(TOP)/eco_route_$$try.log || exit 1; \
		grep -o 'DRT-1231\] Pin [^ ]* does not' $(TOP)/eco_route_$$try.log \
			| sed 's/^DRT-1231\] Pin //; s/ does not$$//' >> $(TOP)/eco_route_stops.txt; \
		echo "eco route: try $$try stopped on $$(wc -l < $(TOP)/eco_route_stops.txt) pins so far"; \
	done; exit 1

# Fill, parasitics and final reports
# TOP_FINAL_SOURCE names the routed database to finish. With TOP set to another folder and the routed database
# before the ECO as the source, the routed top can be finished and signed off while its ECO runs.
TOP_FINAL_SOURCE ?= $(TOP)/5_1_eco.odb
$(TOP)/final.stamp: FORCE | $(TOP_FINAL_SOURCE)
	@$(STAMP) $@ $(TOP_FINAL_SOURCE) $(TOP_SLICE_VIEWS) flow/top/final.tcl $(TOP_SDC) $(TOP_LAYOUT_SETTINGS)

$(TOP)/final.odb: $(TOP)/final.stamp
	$(TOP_LAYOUT_ENV) FINAL_SOURCE=$(TOP_FINAL_SOURCE) $(call TOP_TIME,final) $(TOP_OPENROAD) -log $(TOP)/final.log \
		flow/top/final.tcl

# Layout stream with the slice's own layout, checked against it
$(TOP)/gds.stamp: FORCE | $(TOP)/final.odb $(TOP_SLICE_GDS)
	@$(STAMP) $@ $(TOP)/final.odb $(TOP_SLICE_LEF) $(TOP_SLICE_GDS) flow/common/stream.sh flow/top/check_stream.py

$(TOP)/final.gds: $(TOP)/gds.stamp
	MERGE_GDS=$(TOP_SLICE_GDS) $(call TOP_TIME,gds) flow/common/stream.sh nhr_top $(TOP)/final.def $@ $(TOP_SLICE_LEF)
	$(FLOW_PYTHON) flow/top/check_stream.py $@ $(TOP_SLICE_GDS) || { rm -f $@; exit 1; }

# Stream check on a bad input
check-top-stream-cases: $(TOP)/final.gds
	@for case in tests/cases/top_stream_*.py; do \
		if $(FLOW_PYTHON) flow/top/check_stream.py $< $(TOP_SLICE_GDS) --case $$case > $(TOP)/check_case.log 2>&1; then \
			cat $(TOP)/check_case.log; echo "check-top-stream-cases: $$case was not rejected"; exit 1; \
		fi; \
		echo "check-top-stream-cases: $$(tail -1 $(TOP)/check_case.log | sed 's/check_stream: //') ($$case)"; \
	done

# Hand-off views of the top: abstract, and a timing view a corner from the final database and its parasitics
# The abstract is written by the slice's script and checked against the database, every pin and edge and the core
# barred on each layer that the flow draws on. Each timing view reads the slice's view of its corner and the top's
# functional constraints without drivers, loads or margins, in a session of its own.
TOP_VIEW_SOURCE ?= $(TOP)/final.odb
TOP_VIEW_SPEF ?= $(TOP)/final.spef
TOP_VIEW_ENV = $(TOP_ENV) VIEW_SOURCE=$(TOP_VIEW_SOURCE) VIEW_SPEF=$(TOP_VIEW_SPEF) VIEW_SDC=constraints/nhr_top/abstract.sdc
TOP_VIEWS := $(TOP)/nhr_top.lef $(TOP)/nhr_top_slow.lib $(TOP)/nhr_top_typical.lib $(TOP)/nhr_top_fast.lib
.PHONY: views-top check-abstract-top check-abstract-top-cases
views-top: $(TOP_VIEWS) $(TOP_SCAN_MAP)

$(TOP)/views.stamp: FORCE | $(TOP_VIEW_SOURCE)
	@$(STAMP) $@ $(TOP_VIEW_SOURCE) $(TOP_VIEW_SPEF) $(TOP_SLICE_VIEW_DIR)/nhr_slice_slow.lib \
		$(TOP_SLICE_VIEW_DIR)/nhr_slice_typical.lib $(TOP_SLICE_VIEW_DIR)/nhr_slice_fast.lib flow/slice/abstract.tcl \
		flow/slice/check_abstract.py flow/top/check_abstract.py flow/top/timing_model.tcl constraints/nhr_top/abstract.sdc \
		constraints/nhr_top/func.sdc $(TOP_SETTINGS)

$(TOP)/nhr_top.lef: $(TOP)/views.stamp
	$(TOP_VIEW_ENV) VIEW_LEF=$@ $(call TOP_TIME,abstract_lef) $(TOP_OPENROAD) -log $(TOP)/abstract_lef.log flow/slice/abstract.tcl
	$(TOP_ENV) $(TOP_OPENROAD_PYTHON) flow/top/check_abstract.py $(TOP_VIEW_SOURCE) $@ || { rm -f $@; exit 1; }

$(TOP)/nhr_top_slow.lib: $(TOP)/views.stamp
	$(TOP_VIEW_ENV) VIEW_CORNER=SS VIEW_LIB=$@ VIEW_BLOCK_LIB=$(TOP_SLICE_VIEW_DIR)/nhr_slice_slow.lib \
		$(call TOP_TIME,timing_model_slow) $(TOP_OPENROAD) -log $(TOP)/timing_model_slow.log flow/top/timing_model.tcl

$(TOP)/nhr_top_typical.lib: $(TOP)/views.stamp
	$(TOP_VIEW_ENV) VIEW_CORNER=TT VIEW_LIB=$@ VIEW_BLOCK_LIB=$(TOP_SLICE_VIEW_DIR)/nhr_slice_typical.lib \
		$(call TOP_TIME,timing_model_typical) $(TOP_OPENROAD) -log $(TOP)/timing_model_typical.log flow/top/timing_model.tcl

$(TOP)/nhr_top_fast.lib: $(TOP)/views.stamp
	$(TOP_VIEW_ENV) VIEW_CORNER=FF VIEW_LIB=$@ VIEW_BLOCK_LIB=$(TOP_SLICE_VIEW_DIR)/nhr_slice_fast.lib \
		$(call TOP_TIME,timing_model_fast) $(TOP_OPENROAD) -log $(TOP)/timing_model_fast.log flow/top/timing_model.tcl

# Abstract check, again on the written abstract and on bad copies of it
check-abstract-top: $(TOP)/nhr_top.lef
	$(TOP_ENV) $(TOP_OPENROAD_PYTHON) flow/top/check_abstract.py $(TOP_VIEW_SOURCE) $<

check-abstract-top-cases: $(TOP)/nhr_top.lef
	@for case in tests/cases/abstract_*.py; do \
		if $(TOP_ENV) $(TOP_OPENROAD_PYTHON) flow/top/check_abstract.py $(TOP_VIEW_SOURCE) $< --case $$case \
			> $(TOP)/check_case.log 2>&1; then \
			cat $(TOP)/check_case.log; echo "check-abstract-top-cases: $$case was not rejected"; exit 1; \
		fi; \
		echo "check-abstract-top-cases: $$(grep -m1 'check_abstract: FAIL' $(TOP)/check_case.log \
			| sed 's/check_abstract: FAIL //'), rejected ($$case)"; \
	done

# Timing of scan_en and test_mode on each level's final database, one mode a session at SS
# Case analysis holds both pins in every sign-off mode, so these sessions time them in shift and capture mode
# without it. Each gives the least time that clk must stay low after a change of either pin. The budgets are the
# flow's own bounds: the slice gives scan_en the half cycle of every input, and the top's layout constraints give
# both pins a whole period ahead of the edge.
TEST_PINS_THREADS ?= 4
TEST_PINS_OUT ?= $(BUILD)/test_pins
TEST_PINS_SLICE_BUDGET_PS ?= 500
TEST_PINS_TOP_BUDGET_PS ?= 2000
TEST_PINS_TIMING = TEST_PINS_OUT=$(TEST_PINS_OUT) openroad -no_splash -threads $(TEST_PINS_THREADS) -exit \
	scripts/test_pins_timing.tcl
TEST_PINS_SLICE = DESIGN_DIR=flow/slice BUILD_DIR=$(SLICE) NUM_CORES=$(TEST_PINS_THREADS) \
	TEST_PINS_DB=$(SLICE)/final.odb TEST_PINS_SPEF=$(SLICE)/final.spef TEST_PINS_BUDGET_PS=$(TEST_PINS_SLICE_BUDGET_PS)
TEST_PINS_TOP = DESIGN_DIR=flow/top BUILD_DIR=$(TOP) NUM_CORES=$(TEST_PINS_THREADS) \
	TEST_PINS_DB=$(TOP)/final.odb TEST_PINS_SPEF=$(TOP)/final.spef TEST_PINS_BUDGET_PS=$(TEST_PINS_TOP_BUDGET_PS) \
	TEST_PINS_BLOCK_LIB=$(TOP_SLICE_LIB)
.PHONY: test-pins-timing test-pins-timing-slice test-pins-timing-top test-pins-timing-cases

# Run both modes of one level and give the worst time
# The arguments are the level's design name and its settings.
define test_pins_timing
	@rm -f $(TEST_PINS_OUT)/$(1).*.rpt; status=0; for mode in shift capture; do \
		$(2) TEST_PINS_MODE=$$mode $(TEST_PINS_TIMING) || status=1; \
	done; \
	head -qn1 $(TEST_PINS_OUT)/$(1).*.rpt 2>/dev/null | awk -v level=$(1) \
		'{ for (i = 1; i < NF; i++) if ($$i == "for" && $$(i + 2) == "ps" && (worst == "" || $$(i + 1) + 0 > worst + 0)) worst = $$(i + 1) } \
		END { if (worst == "") exit 1; printf "test-pins-timing: %s needs clk low for %.1f ps after a change at SS\n", \
		level, worst }' || status=1; \
	exit $$status
endef

test-pins-timing: test-pins-timing-slice test-pins-timing-top

test-pins-timing-slice: $(SLICE)/final.odb
	$(call test_pins_timing,nhr_slice,$(TEST_PINS_SLICE))

test-pins-timing-top: $(TOP)/final.odb
	$(call test_pins_timing,nhr_top,$(TEST_PINS_TOP))

# Cases on the slice, each of which names the failure that it expects
test-pins-timing-cases: $(SLICE)/final.odb
	@for case in tests/cases/test_pins_*.tcl; do \
		expected=$$(sed -n 's/^# Expect: //p' $$case); \
		$(TEST_PINS_SLICE) TEST_PINS_MODE=capture TEST_PINS_CASE=$$case TEST_PINS_OUT=$(TEST_PINS_OUT)/cases \
			openroad -no_splash -threads $(TEST_PINS_THREADS) -exit scripts/test_pins_timing.tcl \
			> $(SLICE)/check_case.log 2>&1; \
		if [ -z "$$expected" ] || ! grep -q "test_pins_timing: FAIL .*$$expected" $(SLICE)/check_case.log; then \
			cat $(SLICE)/check_case.log; echo "test-pins-timing-cases: $$case was not rejected"; exit 1; \
		fi; \
		echo "test-pins-timing-cases: $$(grep -m1 'test_pins_timing: FAIL' $(SLICE)/check_case.log \
			| sed 's/test_pins_timing: FAIL //'), rejected ($$case)"; \
	done
