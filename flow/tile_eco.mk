# MLA tile port revision ECO

# Folders
# The base must lie under build/tile, because its sign-off configuration
# finds the database by variant name.
TILE_REV2_BASE ?= build/tile/base
TILE_REV2_VIEWS ?= build/slice/views
TILE_REV2_OUT ?= build/tile/rev2
TILE_REV2_LOGS ?= $(TILE_REV2_OUT)/logs
TILE_REV2_SIGNOFF ?= build/signoff/tile-rev2
# Sign-off's parasitics of the base, from a run of its own unless given
TILE_REV2_BASE_SIGNOFF := $(TILE_REV2_OUT)/base_signoff
TILE_REV2_PARASITICS ?= $(TILE_REV2_BASE_SIGNOFF)/parasitics

# Constraints and slice views
TILE_REV2_SDC := constraints/tile_func.sdc constraints/tile_rev2.sdc constraints/tile.sdc
TILE_REV2_SLICE_LIBS := $(foreach corner,SS TT FF,$(TILE_REV2_VIEWS)/mla_slice_$(corner).lib)

# Repair settings
TILE_REV2_CELL_LIMIT := 2000
TILE_REV2_PORT_BUFFER ?= BUFx4_ASAP7_75t_L
TILE_REV2_SLEW_MARGIN ?= 10
TILE_REV2_SETUP_MARGIN_PS ?= 5
TILE_REV2_REPAIR_PASSES ?= 10
TILE_REV2_HOLD_MARGIN_PS ?= 5

# Routing settings
TILE_REV2_ROUTE_ITERATIONS ?= 6
TILE_REV2_ROUTE_ATTEMPTS ?= 6

# Tool sessions with their log
# The tile's environment comes first, and the revision's folders and views
# replace its own.
tile_rev2_environment = $(tile_environment) TILE_OUT=$(TILE_REV2_OUT) TILE_REV2_BASE=$(TILE_REV2_BASE) \
  TILE_REV2_PARASITICS=$(TILE_REV2_PARASITICS) TILE_REV2_SDC="$(TILE_REV2_SDC)" \
  TILE_SLICE_LEF=$(TILE_REV2_VIEWS)/mla_slice.lef TILE_SLICE_LIB=$(TILE_REV2_VIEWS)/mla_slice_SS.lib \
  TILE_SLICE_LIBS="$(TILE_REV2_SLICE_LIBS)" TILE_SLICE_GDS=$(TILE_REV2_VIEWS)/mla_slice.gds \
  TILE_REV2_CELL_LIMIT=$(TILE_REV2_CELL_LIMIT) TILE_REV2_PORT_BUFFER=$(TILE_REV2_PORT_BUFFER) \
  TILE_REV2_SLEW_MARGIN=$(TILE_REV2_SLEW_MARGIN) TILE_REV2_SETUP_MARGIN_PS=$(TILE_REV2_SETUP_MARGIN_PS) \
  TILE_REV2_REPAIR_PASSES=$(TILE_REV2_REPAIR_PASSES) TILE_REV2_HOLD_MARGIN_PS=$(TILE_REV2_HOLD_MARGIN_PS) \
  TILE_REV2_ROUTE_ITERATIONS=$(TILE_REV2_ROUTE_ITERATIONS)
tile_rev2_openroad = bash -o pipefail -c '$(tile_rev2_environment) TILE_FINAL_SOURCE=5_route.odb $(3) $(OPENROAD) -no_init -no_splash \
  -threads $(TILE_THREADS) -exit $(1) 2>&1 | tee $(2)'

.PHONY: tile-rev2-parasitics tile-rev2-repair tile-rev2-eco tile-rev2-final tile-rev2-signoff

# Sign-off's parasitics of the base
tile-rev2-parasitics: $(TILE_REV2_PARASITICS)/SS.spef

$(TILE_REV2_BASE_SIGNOFF)/parasitics/SS.spef: $(TILE_REV2_BASE)/6_final.odb signoff/tile.toml
	@mkdir -p $(TILE_REV2_LOGS)
	$(SIGNOFF) run signoff/tile.toml --only parasitics -D variant=$(notdir $(TILE_REV2_BASE)) \
	  -D views=$(TILE_REV2_VIEWS) -j $(TILE_THREADS) --out $(TILE_REV2_BASE_SIGNOFF) \
	  > $(TILE_REV2_LOGS)/base_parasitics.log 2>&1 \
	  || { tail -n 20 $(TILE_REV2_LOGS)/base_parasitics.log; echo "eco: sign-off's parasitics of the base failed"; exit 1; }

# Pins, repair and global route of the touched nets on the routed base
tile-rev2-repair: $(TILE_REV2_OUT)/eco_rev2_repaired.odb

$(TILE_REV2_OUT)/eco_rev2_repaired.odb: $(TILE_REV2_BASE)/6_final.odb $(TILE_REV2_PARASITICS)/SS.spef \
  flow/tile/eco_rev2.tcl flow/common/eco.tcl flow/tile/pins.tcl $(TILE_STAGE_SCRIPTS) $(TILE_REV2_SDC) \
  $(TILE_REV2_SLICE_LIBS) $(TILE_LIBRARY_CACHE)
	@mkdir -p $(TILE_REV2_OUT) $(TILE_REV2_LOGS)
	$(call tile_rev2_openroad,flow/tile/eco_rev2.tcl,$(TILE_REV2_LOGS)/eco.log)

# Route what the revision touched
# A route that stops at a pin without access writes a database to start
# again from, and the next attempt runs in a new process.
tile-rev2-eco: $(TILE_REV2_OUT)/5_route.odb

$(TILE_REV2_OUT)/5_route.odb: $(TILE_REV2_OUT)/eco_rev2_repaired.odb flow/tile/eco_rev2_route.tcl \
  flow/common/eco.tcl $(TILE_STAGE_SCRIPTS) $(TILE_REV2_SDC) $(TILE_REV2_SLICE_LIBS)
	@mkdir -p $(TILE_REV2_LOGS)
	@rm -f $(TILE_REV2_OUT)/eco_rev2_retried.txt; input=$(TILE_REV2_OUT)/eco_rev2_repaired.odb; \
	for attempt in $$(seq 1 $(TILE_REV2_ROUTE_ATTEMPTS)); do \
	  retry=$(TILE_REV2_OUT)/eco_rev2_retry_$$attempt.odb; \
	  echo "eco: route attempt $$attempt from $$input"; \
	  export input retry attempt; \
	  $(call tile_rev2_openroad,flow/tile/eco_rev2_route.tcl,$(TILE_REV2_LOGS)/route_$$attempt.log,\
	    TILE_REV2_ROUTE_INPUT=$$input TILE_REV2_RETRY=$$retry) || exit 1; \
	  if [ ! -f $$retry ]; then exit 0; fi; \
	  input=$$retry; \
	done; echo "eco: the route stopped $(TILE_REV2_ROUTE_ATTEMPTS) times"; exit 1

# Fill, final database and GDS, by the base's own scripts
tile-rev2-final: $(TILE_REV2_OUT)/6_final.gds

$(TILE_REV2_OUT)/6_final.odb: $(TILE_REV2_OUT)/5_route.odb flow/tile/final.tcl $(TILE_COMMON)
	$(call tile_rev2_openroad,flow/tile/final.tcl,$(TILE_REV2_LOGS)/final.log)

$(TILE_REV2_OUT)/6_final.gds: $(TILE_REV2_OUT)/6_final.odb flow/tile/gds.py $(wildcard $(TILE_REV2_VIEWS)/mla_slice.gds)
	bash -o pipefail -c '$(tile_rev2_environment) $(KLAYOUT) -zz -r flow/tile/gds.py \
	  2>&1 | tee $(TILE_REV2_LOGS)/gds.log'

# Whole sign-off of the revision
tile-rev2-signoff: $(TILE_REV2_OUT)/6_final.gds
	$(SIGNOFF) run signoff/tile_rev2.toml -D build=$(TILE_REV2_OUT) -D base=$(TILE_REV2_BASE) \
	  -D views=$(TILE_REV2_VIEWS) -j $(TILE_THREADS) --out $(TILE_REV2_SIGNOFF) $(SIGNOFF_FLAGS)
