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
SCAN_TILE_NETLIST ?= $(TILE_OUT)/2_place.v
SCAN_TILE_SLICE_NETLIST ?= $(SLICE_BUILD)/6_final.v
SCAN_TILE_PLACE_LOG ?= $(TILE_BUILD)/logs/$(TILE_VARIANT)_place.log
SCAN_TILE_UNSCANNED ?= *sync_*_reset.stage_*_reg
SCAN_TILE_THREADS ?= 2
SCAN_TILE_OPTIONS ?=
TILE_SCAN_GOOD_CASE ?= tests/cases/tile_scan_shift_good
TILE_SCAN_BAD_CASE ?= tests/cases/tile_scan_shift_bad

.PHONY: check-reset-x check-scan-shift-slice check-scan-shift-tile check-sim-bad-inputs

# Simulate both resets from unknown state
check-reset-x:
	tb/reset_x/run.sh --build $(SIM_CHECKS_BUILD)/reset_x

# Shift every slice chain in the scan netlist
check-scan-shift-slice:
	$(PYTHON) scripts/scan_shift.py --top mla_slice --netlist $(SCAN_SLICE_NETLIST) \
	  --chains $(SCAN_SLICE_CHAINS):clk --cells $(SCAN_CELLS) \
	  $(addprefix --model ,$(SCAN_MODELS)) --hold rst_n=1 \
	  --all-flops --work $(SIM_CHECKS_BUILD)/scan_shift_slice $(SCAN_SLICE_OPTIONS)

# Trace and shift every tile chain, with each slice as the slice netlist
# Verilator builds the slice once as its own model. On the placed tile the
# build took 24 minutes and each of the two runs about 80 s.
# The reset synchronizers have asynchronous resets, which ASAP7's scan flops
# lack, so they stay off the chains.
tile_scan_shift = $(PYTHON) scripts/tile_scan_shift.py --tile $(1) --slice $(2) \
  --slice-chains $(3) --place-log $(4) --unscanned '$(SCAN_TILE_UNSCANNED)' \
  --cells $(SCAN_CELLS) $(addprefix --model ,$(SCAN_MODELS)) --hold rst_n=1 --hold mrst_n=1 \
  --test-mode test_mode --simulator verilator --hier-block mla_slice --threads $(SCAN_TILE_THREADS) \
  --work $(5)

check-scan-shift-tile:
	$(call tile_scan_shift,$(SCAN_TILE_NETLIST),$(SCAN_TILE_SLICE_NETLIST),$(SCAN_SLICE_CHAINS),\
	  $(SCAN_TILE_PLACE_LOG),$(SIM_CHECKS_BUILD)/scan_shift_tile) $(SCAN_TILE_OPTIONS)

# Run the tile scan cases against a case folder
tile_scan_case = $(call tile_scan_shift,$(1)/tile.v,$(1)/slice.v,$(1)/slice_scan_chains.txt,$(1)/place.log,\
  $(SIM_CHECKS_BUILD)/$(notdir $(1)))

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
	@echo "check-sim-bad-inputs: running tile_scan_shift_bad"
	@if $(call tile_scan_case,$(TILE_SCAN_BAD_CASE)) > $(SIM_CHECKS_BUILD)/tile_scan_shift_bad.log 2>&1; then \
	  echo "check-sim-bad-inputs: FAIL, tile_scan_shift_bad passed"; exit 1; fi
	@log=$(SIM_CHECKS_BUILD)/tile_scan_shift_bad.log; \
	  grep -q 'tile chain 5 does not trace' $$log \
	  && grep -q 'u_slice_1 chain 1 lies on 0 tile chains' $$log \
	  && grep -q 'tile chain 34 of 4 flops traces inverted' $$log \
	  && [ "$$(grep -c 'chain 5 (clk, 4 flops, true) with unknowns at [01]: FAIL scan_out stuck at 0' $$log)" = 2 ] \
	  && [ "$$(grep -c 'chain 34 (clk, 4 flops, true) with unknowns at [01]: FAIL .*only the inversion is wrong' $$log)" = 2 ] \
	  && grep -q '^tile_scan_shift: FAIL 7 findings' $$log \
	  || { tail -5 $$log; \
	       echo "check-sim-bad-inputs: FAIL, tile_scan_shift_bad did not fail on chains 5 and 34 alone"; exit 1; }
	@echo "check-sim-bad-inputs: tile_scan_shift_bad failed on chains 5 and 34 as it should"
	@echo "check-sim-bad-inputs: running tile_scan_shift_good"
	@$(call tile_scan_case,$(TILE_SCAN_GOOD_CASE)) > $(SIM_CHECKS_BUILD)/tile_scan_shift_good.log 2>&1 \
	  || { tail -5 $(SIM_CHECKS_BUILD)/tile_scan_shift_good.log; \
	       echo "check-sim-bad-inputs: FAIL, tile_scan_shift_good failed"; exit 1; }
	@echo "check-sim-bad-inputs: tile_scan_shift_good passed"
	@echo "check-sim-bad-inputs: PASS"
