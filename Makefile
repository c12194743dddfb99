# MLA tile build and test

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

# Flow fragments
include flow/common/content.mk
-include flow/slice.mk
-include flow/tile.mk
-include flow/tile_eco.mk
-include flow/views.mk
-include scripts/checks.mk
-include scripts/sim_checks.mk
-include scripts/flat_timing.mk

# Build results
# The fragments may set these first; the defaults follow the flow's stage names.
SLICE_BUILD ?= build/slice
SLICE_SYNTH ?= $(SLICE_BUILD)/1_synth.v
SLICE_FLOORPLAN ?= $(SLICE_BUILD)/2_floorplan.odb
SLICE_PLACED ?= $(SLICE_BUILD)/3_place.odb
SLICE_FINAL ?= $(SLICE_BUILD)/6_final.odb
SLICE_GDS ?= $(SLICE_BUILD)/6_final.gds
SLICE_VIEWS ?= $(SLICE_BUILD)/mla_slice.lef
TILE_VARIANT ?= base
TILE_BUILD ?= build/tile
TILE_OUT ?= $(TILE_BUILD)/$(TILE_VARIANT)
TILE_SYNTH ?= $(TILE_BUILD)/synth.v
TILE_FLOORPLAN ?= $(TILE_OUT)/1_floorplan.odb
TILE_PLACED ?= $(TILE_OUT)/2_place.odb
TILE_FINAL ?= $(TILE_OUT)/6_final.odb
TILE_GDS ?= $(TILE_OUT)/6_final.gds

# Flow settings that the floorplan check reads
SLICE_FLOOR_SETTINGS = --setting utilization=$(SLICE_UTILIZATION) \
  --setting aspect=$(SLICE_ASPECT_RATIO) --setting channel=$(SLICE_CHANNEL_WIDTH) \
  --setting halo=$(SLICE_MACRO_HALO) --setting pin_edge=$(SLICE_PIN_EDGE) \
  --setting top_layer=$(SLICE_MAX_ROUTING_LAYER) --setting supply_layer=$(SLICE_POWER_PIN_LAYER)
TILE_FLOOR_SETTINGS = --variant $(TILE_VARIANT) --setting top_layer=$(TILE_MAX_ROUTING_LAYER) \
  --setting aspect=$(TILE_ASPECT_RATIO) --setting north_pin_pitch=$(TILE_NORTH_PIN_PITCH)

# Tools and settings
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=
CI_BUILD := build/ci

# Mutants in CI
# On since the bench first passed at both levels.
MUTANTS ?= on
ifeq ($(MUTANTS),on)
BENCH_CHECKS := lock,design,bench,mutants
else
BENCH_CHECKS := lock,design,bench
endif

# Test steps
TEST_STEPS := \
  signoff-slice \
  signoff-tile \
  model \
  unit \
  floorplan-bad-input \
  own-checks-bad-input \
  reset-x \
  slice-flow \
  floorplan-slice \
  early-slice \
  early-tile

# Steps that run side by side in CI
TEST_JOBS ?= 3

.PHONY: test model cases bench slice-place tile-place early signoff views help \
  $(addprefix test-,$(TEST_STEPS))

# Run every step, go on past failures, and count them
test:
	@rm -rf $(CI_BUILD)/status
	@mkdir -p $(CI_BUILD)/status
	@echo "test: $(words $(TEST_STEPS)) steps, $(TEST_JOBS) at a time, mutants $(MUTANTS), logs in $(CI_BUILD)"
	@$(MAKE) --no-print-directory -j$(TEST_JOBS) $(addprefix $(CI_BUILD)/status/,$(TEST_STEPS))
	@passed=0; failed=0; failures=""; \
	for step in $(TEST_STEPS); do \
	  if [ "$$(cat $(CI_BUILD)/status/$$step 2>/dev/null)" = 0 ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; \
	  fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "test: failed steps:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Run one step with its output prefixed and kept, and record its exit status
# The record is written whatever the outcome, so that later steps still run.
$(CI_BUILD)/status/%:
	@echo "test: step $* started at $$(date +%H:%M:%S)"
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory test-$* 2>&1 | tee $(CI_BUILD)/$*.log | sed -u "s/^/[$*] /" || status=$$?; \
	echo $$status > $@; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then \
	  echo "test: step $* PASS in $$seconds s"; \
	else \
	  echo "test: step $* FAIL in $$seconds s (exit $$status, log $(CI_BUILD)/$*.log)"; \
	fi

# Steps on the placed slice wait for its flow
# The tile's synthesis reads the slice views, so it waits too.
$(CI_BUILD)/status/floorplan-slice: $(CI_BUILD)/status/slice-flow
$(CI_BUILD)/status/early-slice: $(CI_BUILD)/status/slice-flow
$(CI_BUILD)/status/early-tile: $(CI_BUILD)/status/slice-flow

# Show that each own check fails on its bad inputs
test-own-checks-bad-input:
	$(MAKE) --no-print-directory check-bad-inputs
	$(MAKE) --no-print-directory check-sim-bad-inputs
	$(MAKE) --no-print-directory check-flat-ir-bad-inputs
	$(MAKE) --no-print-directory check-pin-order-bad-input
	$(MAKE) --no-print-directory check-final-scan-bad-input
	$(MAKE) --no-print-directory check-slvt-bad-input

# Simulate both resets from unknown state
test-reset-x:
	$(MAKE) --no-print-directory check-reset-x

# Check the configuration, the design and the bench at each level
test-signoff-slice:
	$(SIGNOFF) run signoff/slice.toml --only $(BENCH_CHECKS) $(SIGNOFF_FLAGS)

test-signoff-tile:
	$(SIGNOFF) run signoff/tile.toml --only $(BENCH_CHECKS) $(SIGNOFF_FLAGS)

# Run the model's unit tests
test-model:
	cd model && $(PYTHON) -m pytest -q

# Run each unit bench
# A folder under tests/unit that no runner here covers fails, so that no bench
# is skipped unseen.
UNIT_BENCHES := \
  tests/unit/numerics/run.sh \
  tests/unit/slice/run_slice_tests.py \
  tests/unit/top/run_smoke.sh

test-unit:
	@failed=0; \
	for folder in tests/unit/*/; do \
	  case " $(UNIT_BENCHES) " in \
	    *" $${folder}"*) ;; \
	    *) echo "unit: $$folder has no runner in the Makefile"; failed=1 ;; \
	  esac; \
	done; \
	for runner in $(UNIT_BENCHES); do \
	  echo "unit: running $$runner"; \
	  case $$runner in \
	    *.py) $(PYTHON) $$runner || { echo "unit: $$runner FAIL"; failed=1; } ;; \
	    *) bash $$runner || { echo "unit: $$runner FAIL"; failed=1; } ;; \
	  esac; \
	done; \
	exit $$failed

# Build the slice through global placement
# The flow's own checks stop it on an unconstrained endpoint, an unmatched
# constraint, an illegal macro or an unconnected supply.
test-slice-flow:
	$(MAKE) --no-print-directory $(SLICE_PLACED)
	$(MAKE) --no-print-directory check-eco-legalize
	$(MAKE) --no-print-directory check-upper-shorts

# Legalize a cell moved onto another, as the repair stages do
# A cell that a stage moves by script must stay free, so the moved case
# must pass. The same overlap recorded as the layout locks both cells, and
# must fail the placement check.
ECO_LEGALIZE := LIBRARY_CACHE=$(SLICE_BUILD)/lib ECO_LEGALIZE_DB=$(SLICE_PLACED) \
  $(OPENROAD) -no_init -no_splash -threads 1 -exit tests/flow/eco_legalize.tcl

.PHONY: check-eco-legalize
check-eco-legalize: $(SLICE_PLACED)
	@mkdir -p $(CI_BUILD)/eco_legalize
	@echo "check-eco-legalize: a cell moved onto another on $(SLICE_PLACED)"
	@ECO_LEGALIZE_CASE=moved $(ECO_LEGALIZE) > $(CI_BUILD)/eco_legalize/moved.log 2>&1 \
	  || { tail -n 20 $(CI_BUILD)/eco_legalize/moved.log; echo "check-eco-legalize: the moved cell was not legalized, FAIL"; exit 1; }
	@grep "eco legalize:" $(CI_BUILD)/eco_legalize/moved.log
	@echo "check-eco-legalize: the same overlap between locked cells"
	@if ECO_LEGALIZE_CASE=locked $(ECO_LEGALIZE) > $(CI_BUILD)/eco_legalize/locked.log 2>&1; then \
	  tail -n 20 $(CI_BUILD)/eco_legalize/locked.log; echo "check-eco-legalize: the locked overlap passed, FAIL"; exit 1; fi
	@grep -q "DPL-0033" $(CI_BUILD)/eco_legalize/locked.log \
	  || { tail -n 20 $(CI_BUILD)/eco_legalize/locked.log; echo "check-eco-legalize: the locked overlap failed for another reason, FAIL"; exit 1; }
	@echo "check-eco-legalize: both cases judged as expected, PASS"

# Block the spots of an upper net's shorts, as the mend route's retry does
# The report case must give two obstructions at each distinct spot of the
# named net and none for other names. A garbled violation must fail.
UPPER_SHORTS := LIBRARY_CACHE=$(SLICE_BUILD)/lib UPPER_SHORTS_DB=$(SLICE_PLACED) \
  $(OPENROAD) -no_init -no_splash -threads 1 -exit tests/flow/upper_shorts.tcl

.PHONY: check-upper-shorts
check-upper-shorts: $(SLICE_PLACED)
	@mkdir -p $(CI_BUILD)/upper_shorts
	@echo "check-upper-shorts: shorts of one upper net on $(SLICE_PLACED)"
	@UPPER_SHORTS_REPORT=tests/cases/upper_shorts/shorts.rpt $(UPPER_SHORTS) > $(CI_BUILD)/upper_shorts/shorts.log 2>&1 \
	  || { tail -n 20 $(CI_BUILD)/upper_shorts/shorts.log; echo "check-upper-shorts: wrong obstructions, FAIL"; exit 1; }
	@grep "upper shorts:" $(CI_BUILD)/upper_shorts/shorts.log
	@echo "check-upper-shorts: a garbled report"
	@if UPPER_SHORTS_REPORT=tests/cases/upper_shorts/garbled.rpt $(UPPER_SHORTS) > $(CI_BUILD)/upper_shorts/garbled.log 2>&1; then \
	  tail -n 20 $(CI_BUILD)/upper_shorts/garbled.log; echo "check-upper-shorts: the garbled report passed, FAIL"; exit 1; fi
	@grep -q "unparsed violation" $(CI_BUILD)/upper_shorts/garbled.log \
	  || { tail -n 20 $(CI_BUILD)/upper_shorts/garbled.log; echo "check-upper-shorts: the garbled report failed for another reason, FAIL"; exit 1; }
	@echo "check-upper-shorts: both reports judged as expected, PASS"

# Hold the placed slice to the floorplan and scan targets
test-floorplan-slice:
	$(PYTHON) scripts/check_floorplan.py --level slice --odb $(SLICE_PLACED) \
	  --floorplan $(SLICE_FLOORPLAN) $(SLICE_FLOOR_SETTINGS)

# Show the floorplan check failing on a known bad input
test-floorplan-bad-input:
	$(PYTHON) scripts/check_floorplan.py --level slice \
	  --facts tests/cases/bad_floorplan/slice_facts.json \
	  --start-facts tests/cases/bad_floorplan/slice_facts.json \
	  --setting utilization=60 --setting top_layer=M6 --setting aspect=1.25 --setting channel=12 \
	  --setting halo=1.08 --setting pin_edge=north --setting supply_layer=M6 \
	  --expect-failures tests/cases/bad_floorplan/expected.txt

# Show the scan items failing on an unstitched final database
# A placement before stitching passes with its chains skipped, but the same
# facts judged as the final database must fail every item of the chains.
FINAL_SCAN_CASE := tests/cases/unstitched_scan
FINAL_SCAN_FACTS := $(CHECKS_BUILD)/unstitched_scan
FINAL_SCAN_SLICE_SETTINGS := --setting utilization=54 --setting aspect=1.5 --setting channel=12 \
  --setting halo=1.08 --setting pin_edge=north --setting top_layer=M6 --setting supply_layer=M6
FINAL_SCAN_TILE_SETTINGS := --setting top_layer=M7 --setting north_pin_pitch=0.96 --setting aspect=2.0

.PHONY: check-final-scan-bad-input check-slvt-bad-input

check-final-scan-bad-input:
	@echo "check-final-scan-bad-input: writing the cases"
	$(PYTHON) $(FINAL_SCAN_CASE)/make_facts.py $(FINAL_SCAN_FACTS)
	@echo "check-final-scan-bad-input: stitched slice as the final database"
	$(PYTHON) scripts/check_floorplan.py --level slice --final --no-pending --facts $(FINAL_SCAN_FACTS)/slice_good.json \
	  --start-facts $(FINAL_SCAN_FACTS)/slice_good.json $(FINAL_SCAN_SLICE_SETTINGS)
	@echo "check-final-scan-bad-input: unstitched slice as a placement"
	$(PYTHON) scripts/check_floorplan.py --level slice --no-pending --facts $(FINAL_SCAN_FACTS)/slice_unstitched.json \
	  --start-facts $(FINAL_SCAN_FACTS)/slice_unstitched.json $(FINAL_SCAN_SLICE_SETTINGS)
	@echo "check-final-scan-bad-input: unstitched slice as the final database"
	$(PYTHON) scripts/check_floorplan.py --level slice --final --facts $(FINAL_SCAN_FACTS)/slice_unstitched.json \
	  --start-facts $(FINAL_SCAN_FACTS)/slice_unstitched.json $(FINAL_SCAN_SLICE_SETTINGS) \
	  --expect-failures $(FINAL_SCAN_CASE)/slice_unstitched.txt
	@echo "check-final-scan-bad-input: stitched tile as the final database"
	$(PYTHON) scripts/check_floorplan.py --level tile --final --no-pending --facts $(FINAL_SCAN_FACTS)/tile_good.json \
	  $(FINAL_SCAN_TILE_SETTINGS)
	@echo "check-final-scan-bad-input: unstitched tile as the final database"
	$(PYTHON) scripts/check_floorplan.py --level tile --final --facts $(FINAL_SCAN_FACTS)/tile_unstitched.json \
	  $(FINAL_SCAN_TILE_SETTINGS) --expect-failures $(FINAL_SCAN_CASE)/tile_unstitched.txt
	@echo "check-final-scan-bad-input: every case judged as expected, PASS"

# Show the SLVT cap failing on a netlist of each level over it
# Each netlist holds 3 SLVT cells of 10 and SLVT fill, so it must fail at
# 28% and pass at 30%, which it does only with the fill left out.
SLVT_CASE := tests/cases/slvt_over
SLVT_BUILD := $(CHECKS_BUILD)/slvt_over

check-slvt-bad-input:
	@mkdir -p $(SLVT_BUILD)
	@echo "check-slvt-bad-input: slice netlist against 28%"
	@if $(call slice_cell_report,$(SLVT_CASE)/slice_final.v,$(SLVT_BUILD)/slice_cells.txt) --max-slvt-pct 28 \
	  > $(SLVT_BUILD)/slice.log 2>&1; then cat $(SLVT_BUILD)/slice.log; echo "check-slvt-bad-input: the slice passed, FAIL"; exit 1; fi
	@grep "SLVT share 30.0% is above 28" $(SLVT_BUILD)/slice.log \
	  || { cat $(SLVT_BUILD)/slice.log; echo "check-slvt-bad-input: the slice failed for another reason, FAIL"; exit 1; }
	@echo "check-slvt-bad-input: slice netlist against 30%"
	$(call slice_cell_report,$(SLVT_CASE)/slice_final.v,$(SLVT_BUILD)/slice_cells.txt) --max-slvt-pct 30
	@echo "check-slvt-bad-input: tile netlist against 28%"
	@if $(PYTHON) scripts/tile_cells.py $(SLVT_CASE)/tile_final.v --title "Tile final netlist" --max-slvt-pct 28 \
	  --out $(SLVT_BUILD)/tile_cells.rst > $(SLVT_BUILD)/tile.log 2>&1; then \
	  cat $(SLVT_BUILD)/tile.log; echo "check-slvt-bad-input: the tile passed, FAIL"; exit 1; fi
	@grep "SLVT share 30.0% is above 28" $(SLVT_BUILD)/tile.log \
	  || { cat $(SLVT_BUILD)/tile.log; echo "check-slvt-bad-input: the tile failed for another reason, FAIL"; exit 1; }
	@echo "check-slvt-bad-input: tile netlist against 30%"
	$(PYTHON) scripts/tile_cells.py $(SLVT_CASE)/tile_final.v --title "Tile final netlist" --max-slvt-pct 30 \
	  --out $(SLVT_BUILD)/tile_cells.rst
	@echo "check-slvt-bad-input: both netlists judged as expected, PASS"

# Read each level's constraints before routing
test-early-slice:
	$(SIGNOFF) run signoff/slice.toml --early $(SLICE_PLACED)

# The tile's run reads every corner's slice view once one of them exists.
# CI writes them from the slice it placed for its own check, because the
# timing-driven placement behind the full views takes another 20 minutes.
test-early-tile:
	$(MAKE) --no-print-directory SLICE_VIEWS_SOURCE=$(SLICE_PLACED) SLICE_VIEWS_PROPAGATED=0 \
	  SLICE_VIEWS_PARASITICS=placement $(TILE_SYNTH) $(TILE_SLICE_LEF) $(TILE_SLICE_LIBS)
	$(SIGNOFF) run signoff/tile.toml --early $(TILE_SYNTH)

# Model tests
model:
	@echo "model: unit tests of the bit-exact model"
	cd model && $(PYTHON) -m pytest -q

# Regenerate the test cases from the model
cases:
	@echo "cases: writing tests/cases from the model"
	$(PYTHON) model/gen_cases.py
	@echo "cases: comparing each case with the model"
	@for folder in tests/cases/*/; do \
	  if [ -f $$folder/lat.hex ]; then $(PYTHON) model/mla_model.py $$folder; fi; \
	done

# Bench on the RTL at both levels
bench:
	@echo "bench: slice"
	$(SIGNOFF) run signoff/slice.toml --only lock,design,bench $(SIGNOFF_FLAGS)
	@echo "bench: tile"
	$(SIGNOFF) run signoff/tile.toml --only lock,design,bench $(SIGNOFF_FLAGS)

# Slice through global placement, with its floorplan check
slice-place: $(SLICE_PLACED)
	@echo "slice-place: checking the floorplan and scan targets"
	$(PYTHON) scripts/check_floorplan.py --level slice --odb $(SLICE_PLACED) \
	  --floorplan $(SLICE_FLOORPLAN) $(SLICE_FLOOR_SETTINGS)

# Tile through global placement, with its floorplan check
tile-place: $(TILE_PLACED)
	@echo "tile-place: checking the floorplan and scan targets"
	$(PYTHON) scripts/check_floorplan.py --level tile --odb $(TILE_PLACED) \
	  --floorplan $(TILE_FLOORPLAN) $(TILE_FLOOR_SETTINGS)

# Early sign-off runs, as in CI
early:
	@echo "early: slice on its placed database"
	$(MAKE) --no-print-directory test-slice-flow test-early-slice
	@echo "early: tile on its synthesized netlist"
	$(MAKE) --no-print-directory test-early-tile

# Full sign-off of both levels, slice first
# This rebuilds through GDS and takes hours, so CI does not run it. Each
# level's build is a part of its own, and every part runs even when an
# earlier one fails. A level whose build fails has each of its parts
# counted as failed and not run, so that nothing judges an older result.
# The own checks read the final databases and netlists that sign-off judges.
signoff:
	@failed=0; slice_built=1; tile_built=1; \
	not_run() { echo "signoff: $$1 not run, since the $$2 build failed, FAIL"; failed=$$((failed + 1)); }; \
	echo "signoff: slice build through GDS and views"; \
	$(MAKE) --no-print-directory $(SLICE_FINAL) $(SLICE_GDS) $(SLICE_VIEWS) slice-views \
	  || { slice_built=0; failed=$$((failed + 1)); echo "signoff: the slice build failed"; }; \
	if [ $$slice_built -eq 1 ]; then \
	  echo "signoff: tile build through GDS"; \
	  $(MAKE) --no-print-directory $(TILE_FINAL) $(TILE_GDS) \
	    || { tile_built=0; failed=$$((failed + 1)); echo "signoff: the tile build failed"; }; \
	else \
	  tile_built=0; not_run "the tile build" slice; \
	fi; \
	if [ $$slice_built -eq 1 ]; then \
	  echo "signoff: slice floorplan and scan targets on $(SLICE_FINAL)"; \
	  $(PYTHON) scripts/check_floorplan.py --level slice --final --odb $(SLICE_FINAL) \
	    --floorplan $(SLICE_FLOORPLAN) $(SLICE_FLOOR_SETTINGS) || failed=$$((failed + 1)); \
	  echo "signoff: slice SLVT share of $(SLICE_FINAL:.odb=.v)"; \
	  $(call slice_cell_report,$(SLICE_FINAL:.odb=.v),$(SLICE_BUILD)/reports/6_final_cells.txt) \
	    --max-slvt-pct $(SLICE_MAX_SLVT_PCT) || failed=$$((failed + 1)); \
	  echo "signoff: slice"; \
	  $(SIGNOFF) run signoff/slice.toml $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	  echo "signoff: slice scan shift"; \
	  $(MAKE) --no-print-directory check-scan-shift-slice SCAN_SLICE_NETLIST=$(SLICE_BUILD)/6_final.v \
	    || failed=$$((failed + 1)); \
	else \
	  for part in "slice floorplan and scan targets" "slice SLVT share" "slice sign-off" "slice scan shift"; do \
	    not_run "$$part" slice; \
	  done; \
	fi; \
	if [ $$tile_built -eq 1 ]; then \
	  echo "signoff: tile floorplan and scan targets on $(TILE_FINAL)"; \
	  $(PYTHON) scripts/check_floorplan.py --level tile --final --odb $(TILE_FINAL) \
	    --floorplan $(TILE_FLOORPLAN) $(TILE_FLOOR_SETTINGS) || failed=$$((failed + 1)); \
	  echo "signoff: tile SLVT share of $(TILE_FINAL:.odb=.v)"; \
	  $(PYTHON) scripts/tile_cells.py $(TILE_FINAL:.odb=.v) --title "Tile final netlist" \
	    --max-slvt-pct $(TILE_MAX_SLVT_PCT) --out $(TILE_OUT)/final_cells.rst || failed=$$((failed + 1)); \
	  echo "signoff: tile"; \
	  $(SIGNOFF) run signoff/tile.toml -D variant=$(TILE_VARIANT) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	  echo "signoff: tile scan shift"; \
	  $(MAKE) --no-print-directory check-scan-shift-tile SCAN_TILE_NETLIST=$(TILE_FINAL:.odb=.v) \
	    SCAN_TILE_PLACE_LOG=$(TILE_BUILD)/logs/$(TILE_VARIANT)_cts.log SCAN_TILE_SLICE_NETLIST=$(SLICE_BUILD)/6_final.v \
	    || failed=$$((failed + 1)); \
	else \
	  for part in "tile floorplan and scan targets" "tile SLVT share" "tile sign-off" "tile scan shift"; do \
	    not_run "$$part" tile; \
	  done; \
	fi; \
	echo "signoff: four-state reset"; \
	$(MAKE) --no-print-directory check-reset-x || failed=$$((failed + 1)); \
	if [ $$tile_built -eq 1 ]; then \
	  echo "signoff: flat timing"; \
	  $(MAKE) --no-print-directory check-flat-timing || failed=$$((failed + 1)); \
	  echo "signoff: IR shares"; \
	  $(MAKE) --no-print-directory check-ir-share || failed=$$((failed + 1)); \
	  echo "signoff: bump feed points against the floorplan"; \
	  $(MAKE) --no-print-directory check-tile-bumps || failed=$$((failed + 1)); \
	else \
	  for part in "flat timing" "IR shares" "bump feed points"; do \
	    not_run "$$part" tile; \
	  done; \
	fi; \
	echo "signoff: $$failed of 14 parts failed"; \
	[ $$failed -eq 0 ]

# Hand-off views of the slice, the base tile and the port revision
views: views-slice views-tile views-tile-rev2

help:
	@echo "make test         CI: bench, model, unit benches, slice placement, floorplan and early checks"
	@echo "make model        the model's unit tests"
	@echo "make cases        regenerate tests/cases from the model"
	@echo "make bench        the bench on the RTL at both levels"
	@echo "make slice-place  the slice through global placement, with its floorplan check"
	@echo "make tile-place   the tile through global placement, with its floorplan check"
	@echo "make early        signoff's early runs at both levels"
	@echo "make signoff      both levels through GDS and the whole sign-off run"
	@echo "make views        hand-off views of every level in build/views"
