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

.PHONY: check-flat-timing check-ir-share check-flat-ir-bad-inputs

# Time the tile flat with every slice's netlist and parasitics
check-flat-timing: $(FLAT_TIMING_LIBS)
	@echo "check-flat-timing: $(TILE_SIGNOFF_OUT) with $(SLICE_SIGNOFF_OUT)"
	$(FLAT_TIMING) --slice-out $(SLICE_SIGNOFF_OUT) --tile-out $(TILE_SIGNOFF_OUT) \
	  --build $(FLAT_TIMING_BUILD)/tile

# Hold each rail's drop to its share at each level
check-ir-share:
	@echo "check-ir-share: $(SLICE_SIGNOFF_OUT) and $(TILE_SIGNOFF_OUT)"
	$(PYTHON) scripts/ir_share.py --slice-out $(SLICE_SIGNOFF_OUT) --tile-out $(TILE_SIGNOFF_OUT)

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
	@$(PYTHON) scripts/ir_share.py --slice-out $(FLAT_CASES)/ir_share_good/slice \
	  --tile-out $(FLAT_CASES)/ir_share_good/tile > $(FLAT_TIMING_BUILD)/cases/ir_good.log 2>&1 \
	  || { cat $(FLAT_TIMING_BUILD)/cases/ir_good.log; echo "check-flat-ir-bad-inputs: the good IR case failed, FAIL"; exit 1; }
	@echo "check-flat-ir-bad-inputs: IR shares of the bad case"
	@if $(PYTHON) scripts/ir_share.py --slice-out $(FLAT_CASES)/ir_share_bad/slice \
	  --tile-out $(FLAT_CASES)/ir_share_bad/tile > $(FLAT_TIMING_BUILD)/cases/ir_bad.log 2>&1; then \
	  echo "check-flat-ir-bad-inputs: the bad IR case passed, FAIL"; exit 1; \
	fi
	@grep -q "FAIL, VDD drops 1.2% in the slice" $(FLAT_TIMING_BUILD)/cases/ir_bad.log \
	  || { cat $(FLAT_TIMING_BUILD)/cases/ir_bad.log; echo "check-flat-ir-bad-inputs: the bad IR case failed for another reason, FAIL"; exit 1; }
	@echo "check-flat-ir-bad-inputs: good cases passed and every bad case failed, PASS"
