# Project checks of the netlists and layouts

# Reset values of the scan-inserted netlists against the RTL
RESET_THREADS ?= 2
RESET_SLICE_NETLIST ?= $(SLICE)/final.v
RESET_TOP_NETLIST ?= $(TOP)/4_scan.v
.PHONY: check-reset-values check-reset-values-slice check-reset-values-top check-reset-values-cases reset-xsim reset-xsim-cases

check-reset-values: check-reset-values-slice check-reset-values-top

check-reset-values-slice: $(RESET_SLICE_NETLIST)
	$(FLOW_PYTHON) scripts/check_reset_values.py nhr_slice $< --synth-log $(SLICE)/synth.log --work $(BUILD)/reset_values \
		--threads $(RESET_THREADS)

check-reset-values-top: $(RESET_TOP_NETLIST) $(RESET_SLICE_NETLIST)
	$(FLOW_PYTHON) scripts/check_reset_values.py nhr_top $< --synth-log $(TOP)/synth.log --slice-netlist $(RESET_SLICE_NETLIST) \
		--work $(BUILD)/reset_values --threads $(RESET_THREADS)

check-reset-values-cases: $(RESET_SLICE_NETLIST)
	@for case in tests/cases/reset_*.py; do \
		$(FLOW_PYTHON) scripts/check_reset_values.py nhr_slice $< --synth-log $(SLICE)/synth.log --work $(BUILD)/reset_values_case \
			--threads $(RESET_THREADS) --case $$case > $(SLICE)/check_case.log 2>&1; \
		if ! grep -q "FAIL [0-9]* flops not mapped and [0-9]* mismatches" $(SLICE)/check_case.log; then \
			cat $(SLICE)/check_case.log; echo "check-reset-values-cases: $$case was not rejected"; exit 1; \
		fi; \
		echo "check-reset-values-cases: $$(tail -1 $(SLICE)/check_case.log | sed 's/check_reset_values: //') ($$case)"; \
	done

# Control outputs after reset, in four-state simulation of the top's RTL and the slice netlist
reset-xsim: $(RESET_SLICE_NETLIST)
	$(FLOW_PYTHON) scripts/reset_xsim.py --slice-netlist $< --work $(BUILD)/reset_xsim

reset-xsim-cases: $(RESET_SLICE_NETLIST)
	@for case in tests/cases/xsim_*.py tests/cases/reset_value_held.py; do \
		$(FLOW_PYTHON) scripts/reset_xsim.py --slice-netlist $< --work $(BUILD)/reset_xsim_case --case $$case \
			> $(BUILD)/reset_xsim_case.log 2>&1; \
		if ! grep -q "unknown from cycle" $(BUILD)/reset_xsim_case.log || grep -q "^reset_xsim: PASS$$" $(BUILD)/reset_xsim_case.log; then \
			cat $(BUILD)/reset_xsim_case.log; echo "reset-xsim-cases: $$case was not rejected"; exit 1; \
		fi; \
		echo "reset-xsim-cases: $$(grep -m1 'unknown from cycle' $(BUILD)/reset_xsim_case.log | sed 's/reset_xsim: //'), rejected ($$case)"; \
	done
