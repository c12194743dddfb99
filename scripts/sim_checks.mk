# Simulation checks

PYTHON ?= python3
SIM_CHECKS_BUILD ?= build/checks
SCAN_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS ?= tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
SCAN_SLICE_NETLIST ?= build/slice/3_3_scan.v
SCAN_SLICE_CHAINS ?= build/slice/reports/scan_chains.txt
SCAN_SLICE_OPTIONS ?=
SCAN_GOOD_CASE ?= tests/cases/scan_shift_good
SCAN_BAD_CASE ?= tests/cases/scan_shift_bad
RESET_X_BAD_CASE ?= tests/cases/reset_x_bad

.PHONY: check-reset-x check-scan-shift-slice check-sim-bad-inputs

# Simulate both resets from unknown state
check-reset-x:
	tb/reset_x/run.sh --build $(SIM_CHECKS_BUILD)/reset_x

# Shift every slice chain in the scan netlist
check-scan-shift-slice:
	$(PYTHON) scripts/scan_shift.py --top mla_slice --netlist $(SCAN_SLICE_NETLIST) \
	  --chains $(SCAN_SLICE_CHAINS):clk --cells $(SCAN_CELLS) \
	  $(addprefix --model ,$(SCAN_MODELS)) --hold rst_n=1 \
	  --all-flops --work $(SIM_CHECKS_BUILD)/scan_shift_slice $(SCAN_SLICE_OPTIONS)

# Run the scan cases against a netlist folder
scan_case = $(PYTHON) scripts/scan_shift.py --top scan_pair \
  --netlist $(1)/netlist.v --netlist $(1)/block.v \
  --chains $(1)/scan_chains.txt:clk:0:0 --chains $(1)/scan_chains.txt:mclk:0:1 \
  --cells $(SCAN_CELLS) --hold rst_n=1 --work $(SIM_CHECKS_BUILD)/$(notdir $(1))

# Expect each bad input to fail for its own reason, and the good case to pass
# A bad input that fails for another reason, such as a missing tool, fails this target.
check-sim-bad-inputs:
	@mkdir -p $(SIM_CHECKS_BUILD)
	@echo "check-sim-bad-inputs: running reset_x_bad"
	@if tb/reset_x/run.sh --build $(SIM_CHECKS_BUILD)/reset_x_bad --top reset_x_bad \
	    --files $(RESET_X_BAD_CASE)/reset_x_bad.sv --outputs "out_valid out_count" \
	    > $(SIM_CHECKS_BUILD)/reset_x_bad.log 2>&1; then \
	  echo "check-sim-bad-inputs: FAIL, reset_x_bad passed"; exit 1; fi
	@grep -q 'reset_x: out_valid is x' $(SIM_CHECKS_BUILD)/reset_x_bad.log \
	  && grep -q '^reset_x: FAIL reset_x_bad' $(SIM_CHECKS_BUILD)/reset_x_bad.log \
	  || { tail -5 $(SIM_CHECKS_BUILD)/reset_x_bad.log; \
	       echo "check-sim-bad-inputs: FAIL, reset_x_bad did not fail on out_valid"; exit 1; }
	@echo "check-sim-bad-inputs: reset_x_bad failed on out_valid as it should"
	@echo "check-sim-bad-inputs: running scan_shift_bad"
	@if $(call scan_case,$(SCAN_BAD_CASE)) > $(SIM_CHECKS_BUILD)/scan_shift_bad.log 2>&1; then \
	  echo "check-sim-bad-inputs: FAIL, scan_shift_bad passed"; exit 1; fi
	@grep -q 'chain 0 .*FAIL .*shorter than 5' $(SIM_CHECKS_BUILD)/scan_shift_bad.log \
	  && grep -q 'chain 1 .*FAIL scan_out stuck' $(SIM_CHECKS_BUILD)/scan_shift_bad.log \
	  || { tail -5 $(SIM_CHECKS_BUILD)/scan_shift_bad.log; \
	       echo "check-sim-bad-inputs: FAIL, scan_shift_bad did not fail on both chains"; exit 1; }
	@echo "check-sim-bad-inputs: scan_shift_bad failed on both chains as it should"
	@echo "check-sim-bad-inputs: running scan_shift_good"
	@$(call scan_case,$(SCAN_GOOD_CASE)) > $(SIM_CHECKS_BUILD)/scan_shift_good.log 2>&1 \
	  || { tail -5 $(SIM_CHECKS_BUILD)/scan_shift_good.log; \
	       echo "check-sim-bad-inputs: FAIL, scan_shift_good failed"; exit 1; }
	@echo "check-sim-bad-inputs: scan_shift_good passed"
	@echo "check-sim-bad-inputs: PASS"
