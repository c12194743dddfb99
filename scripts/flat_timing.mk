# Flat timing and IR shares across the levels

ifndef ASAP7_DIR
include flow/common/platform.mk
endif

# Sign-off folders of a whole run at each level
SLICE_SIGNOFF_OUT ?= build/signoff/slice
TILE_SIGNOFF_OUT ?= build/signoff/tile-base

FLAT_TIMING_BUILD ?= build/flat_timing
FLAT_TIMING_THREADS ?= 2
FLAT_CASES := tests/cases

# Liberty at the slow and fast corners
FLAT_TIMING_LIBS := $(filter-out %_TT_nldm_211120.lib %_TT_nldm_220122.lib,\
  $(call asap7_liberty_cache,$(FLAT_TIMING_BUILD)))
$(eval $(call asap7_unzip_rule,$(FLAT_TIMING_BUILD)))

FLAT_TIMING := $(PYTHON) scripts/flat_timing.py --library-cache $(FLAT_TIMING_BUILD)/lib \
  --threads $(FLAT_TIMING_THREADS)

# Small hierarchy of the bad-input runs
FLAT_SMALL := --tile-out $(FLAT_CASES)/flat_timing_small/tile \
  --config $(FLAT_CASES)/flat_timing_small/tile.toml --top small_top --block small_block --blocks 2

.PHONY: check-flat-timing check-ir-share check-flat-ir-bad-inputs tile-bumps check-tile-bumps

# Time the tile flat with every slice's netlist and parasitics
check-flat-timing: $(FLAT_TIMING_LIBS)
	@echo "check-flat-timing: $(TILE_SIGNOFF_OUT) with $(SLICE_SIGNOFF_OUT)"
	$(FLAT_TIMING) --slice-out $(SLICE_SIGNOFF_OUT) --tile-out $(TILE_SIGNOFF_OUT) \
	  --build $(FLAT_TIMING_BUILD)/tile

# Hold each rail's drop to its share at each level
# The tile's share is read from its voltage map at the slices' supply pins,
# whose shapes come from the slice LEF that the tile was laid out with.
TILE_SLICE_LEF ?= build/slice/views/mla_slice.lef
IR_SHARE := $(PYTHON) scripts/ir_share.py

check-ir-share:
	@echo "check-ir-share: $(SLICE_SIGNOFF_OUT) and $(TILE_SIGNOFF_OUT)"
	$(IR_SHARE) --slice-out $(SLICE_SIGNOFF_OUT) --tile-out $(TILE_SIGNOFF_OUT) --slice-lef $(TILE_SLICE_LEF)

# Bump feed points of the tile's supplies
# The micro-bump pitch and pad size are the integration assumption of the
# specification's power section. Sign-off reads the committed file, which
# the floorplan's M9 straps must carry.
TILE_BUMP_PITCH ?= 45
TILE_BUMP_PAD ?= 25
TILE_BUMPS := signoff/tile_bumps.toml
tile_bumps = TILE_OUT=$(TILE_OUT) TILE_BUMP_PITCH=$(TILE_BUMP_PITCH) TILE_BUMP_PAD=$(TILE_BUMP_PAD) \
  TILE_BUMPS=$(1) $(OPENROAD) -no_init -no_splash -exit flow/tile/bumps.tcl

# Write the feed points from the floorplan's grid
tile-bumps: $(TILE_OUT)/1_floorplan.odb
	$(call tile_bumps,$(TILE_BUMPS))

# Compare the committed feed points with the floorplan's grid
check-tile-bumps: $(TILE_OUT)/1_floorplan.odb
	@echo "check-tile-bumps: $(TILE_BUMPS) against $(TILE_OUT)/1_floorplan.odb"
	@$(call tile_bumps,$(TILE_OUT)/bumps.toml) > $(TILE_OUT)/bumps.log 2>&1 \
	  || { cat $(TILE_OUT)/bumps.log; echo "check-tile-bumps: the feed points could not be written, FAIL"; exit 1; }
	@if cmp -s $(TILE_BUMPS) $(TILE_OUT)/bumps.toml; then \
	  echo "check-tile-bumps: $(TILE_BUMPS) matches the floorplan, PASS"; \
	else \
	  diff $(TILE_BUMPS) $(TILE_OUT)/bumps.toml > $(TILE_OUT)/bumps.diff || true; head -20 $(TILE_OUT)/bumps.diff; \
	  echo "check-tile-bumps: $(TILE_BUMPS) differs from the floorplan's feed points, FAIL (make tile-bumps writes it)"; exit 1; \
	fi

# Expect the good cases to pass and each bad case to fail for its own reason
# A bad case passes here only when the check's output names the fault that
# the case holds, so that a failure for another reason is not taken for it.
check-flat-ir-bad-inputs: $(FLAT_TIMING_LIBS)
	@mkdir -p $(FLAT_TIMING_BUILD)/cases
	@echo "check-flat-ir-bad-inputs: flat timing on the small hierarchy"
	@$(FLAT_TIMING) $(FLAT_SMALL) --slice-out $(FLAT_CASES)/flat_timing_small/slice \
	  --build $(FLAT_TIMING_BUILD)/cases/small > $(FLAT_TIMING_BUILD)/cases/small.log 2>&1 \
	  || { cat $(FLAT_TIMING_BUILD)/cases/small.log; echo "check-flat-ir-bad-inputs: the small hierarchy failed, FAIL"; exit 1; }
	@for case in missing_net:unannotated unlinked_block:not.linked missing_spef:missing.slice.SPEF; do \
	  name=$${case%%:*}; reason=$${case#*:}; log=$(FLAT_TIMING_BUILD)/cases/$$name.log; \
	  echo "check-flat-ir-bad-inputs: flat timing on $$name"; \
	  if $(FLAT_TIMING) $(FLAT_SMALL) --slice-out $(FLAT_CASES)/flat_timing_bad/$$name/slice \
	    --build $(FLAT_TIMING_BUILD)/cases/$$name > $$log 2>&1; then \
	    echo "check-flat-ir-bad-inputs: $$name passed, FAIL"; exit 1; \
	  fi; \
	  grep -q "FAIL, .*$$reason" $$log || { cat $$log; echo "check-flat-ir-bad-inputs: $$name failed for another reason, FAIL"; exit 1; }; \
	done
	@echo "check-flat-ir-bad-inputs: IR shares of the good case"
	@$(IR_SHARE) --slice-out $(FLAT_CASES)/ir_pins_good/slice --tile-out $(FLAT_CASES)/ir_pins_good/tile \
	  --slice-lef $(FLAT_CASES)/ir_pins_good/slice/mla_slice.lef > $(FLAT_TIMING_BUILD)/cases/ir_good.log 2>&1 \
	  || { cat $(FLAT_TIMING_BUILD)/cases/ir_good.log; echo "check-flat-ir-bad-inputs: the good IR case failed, FAIL"; exit 1; }
	@echo "check-flat-ir-bad-inputs: IR shares with the strip nodes beside the centre"
	@$(IR_SHARE) --slice-out $(FLAT_CASES)/ir_pins_good/slice --tile-out $(FLAT_CASES)/ir_pins_offset/tile \
	  --slice-lef $(FLAT_CASES)/ir_pins_good/slice/mla_slice.lef > $(FLAT_TIMING_BUILD)/cases/ir_offset.log 2>&1 \
	  || { cat $(FLAT_TIMING_BUILD)/cases/ir_offset.log; echo "check-flat-ir-bad-inputs: the offset IR case failed, FAIL"; exit 1; }
	@for case in ir_share_bad:ir_pins_good:VDD.drops.1.2%.in.the.slice \
	  ir_pins_good:ir_pins_bad:VDD.drops.2.57%.at.the.slices..supply.pins \
	  ir_pins_good:ir_pins_no_map:cannot.read.*VDD.voltage.csv \
	  ir_pins_good:ir_pins_far:u_slice_0:.the.voltage.map.has.no.M6.node; do \
	  slice=$${case%%:*}; rest=$${case#*:}; tile=$${rest%%:*}; reason=$${rest#*:}; \
	  log=$(FLAT_TIMING_BUILD)/cases/$$tile.$$slice.log; \
	  echo "check-flat-ir-bad-inputs: IR shares of $$slice's slice and $$tile's tile"; \
	  if $(IR_SHARE) --slice-out $(FLAT_CASES)/$$slice/slice --tile-out $(FLAT_CASES)/$$tile/tile \
	    --slice-lef $(FLAT_CASES)/ir_pins_good/slice/mla_slice.lef > $$log 2>&1; then \
	    echo "check-flat-ir-bad-inputs: the bad IR case passed, FAIL"; exit 1; \
	  fi; \
	  grep -q "FAIL, $$reason" $$log || { cat $$log; echo "check-flat-ir-bad-inputs: the bad IR case failed for another reason, FAIL"; exit 1; }; \
	done
	@echo "check-flat-ir-bad-inputs: good cases passed and every bad case failed, PASS"
