# MLA tile flow

ifndef ASAP7_DIR
include flow/common/platform.mk
endif

TILE_VARIANT ?= base
TILE_THREADS ?= 4
TILE_BUILD := build/tile
TILE_OUT := $(TILE_BUILD)/$(TILE_VARIANT)
TILE_LOGS := $(TILE_BUILD)/logs

# Sources
TILE_RTL_FILES := $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)
TILE_COMMON := flow/common/platform.tcl flow/common/checks.tcl flow/common/scan.tcl
TILE_FLOORPLAN_SCRIPTS := flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/pdn.tcl $(TILE_COMMON)
TILE_PLACE_SCRIPTS := flow/tile/place.tcl flow/tile/scan.tcl flow/tile/port_registers.tcl flow/tile/fanout.tcl \
  flow/tile/pins.tcl flow/tile/timing.tcl $(TILE_COMMON)
TILE_SDC := constraints/tile.sdc
TILE_VARIANT_SDC := $(if $(filter rev2,$(TILE_VARIANT)),constraints/tile_rev2.sdc)

# Slice views
TILE_SLICE_VIEWS ?= build/slice/views
TILE_SLICE_LEF ?= $(TILE_SLICE_VIEWS)/mla_slice.lef
TILE_SLICE_LIB ?= $(TILE_SLICE_VIEWS)/mla_slice_SS.lib
TILE_SLICE_LIBS ?= $(foreach corner,SS TT FF,$(TILE_SLICE_VIEWS)/mla_slice_$(corner).lib)
# The slice's GDS, merged when it exists, else the slice stays an empty abstract
TILE_SLICE_GDS ?= $(TILE_SLICE_VIEWS)/mla_slice.gds

# Synthesis settings
TILE_ABC_DELAY_PS ?= 680

# Floorplan settings
TILE_CHANNEL_WIDTH ?= 11.9
TILE_ASPECT_RATIO ?= 2.0
# The strip carries every north pin's net along the edge to the port
# register block, since the north row leaves only M7, which runs north to
# south. At 15 um its horizontal tracks overflowed over the block. The
# spine takes the rest of the height that the aspect ratio gives.
TILE_STRIP_HEIGHT ?= 30
TILE_SPINE_MIN_HEIGHT ?= 70
# North pins stand five M5 tracks apart, and each bus spans what it needs.
TILE_NORTH_PIN_PITCH ?= 0.96
TILE_TAP_DISTANCE ?= 25
# The global router's gcell on this platform, as its congestion report
# gives it; the floorplan keeps the slices' pin rows off its edges.
TILE_GCELL_SIZE ?= 0.57
TILE_MIN_ROUTING_LAYER ?= M2
TILE_MAX_ROUTING_LAYER ?= M7

# Placement settings
TILE_PLACE_DENSITY ?= 0.55
TILE_SCAN_ENABLE_FANOUT ?= 24
TILE_PORT_BLOCK_PITCH ?= 2
# Synthesis trees of this many loads or more, spanning more than this many
# um, are built again after global placement.
TILE_WIDE_TREE_LOADS ?= 32
TILE_WIDE_TREE_SPAN ?= 300
TILE_PULL_DISTANCE ?= 100

# Clock tree and repair settings
TILE_CTS_BUFFER ?= BUFx12_ASAP7_75t_L
TILE_TRUNK_BUFFER ?= BUFx16f_ASAP7_75t_L
TILE_TRUNK_SEGMENT ?= 120
# Small clusters under each tap, for the 60 ps clock pin slew
TILE_CTS_CLUSTER_SIZE ?= 16
TILE_CTS_CLUSTER_DIAMETER ?= 30
TILE_DELAY_BUFFER ?= BUFx2_ASAP7_75t_L
TILE_DELAY_ESTIMATE_PS ?= 30
# The port strip's registers get a tree of their own (runs/tile_strip_clock.rst).
TILE_STRIP_CLOCK ?= 1
TILE_REPAIR_TNS ?= 100
TILE_REPAIR_PASSES ?= 10
TILE_HOLD_MARGIN ?= 10

# Routing settings
TILE_ROUTE_ADJUSTMENT ?= 0.25
TILE_ROUTE_ROUNDS ?= 10
TILE_ROUTE_OVERFLOW_LIMIT ?= 2000
TILE_ROUTE_ITERATIONS ?= 6
TILE_ROUTE_REPAIR ?= 1
# Repair at global route aims past zero, so that the detailed route's
# changes and the step to extraction leave the repair stage after routing
# a few endpoints at most.
TILE_ROUTE_SETUP_MARGIN ?= 20
TILE_ROUTE_SLEW_MARGIN ?= 20
TILE_ROUTE_HOLD_REPAIR ?= 0
TILE_PROBE_SOURCE ?= 2_place

# Repair settings after routing
TILE_ECO_SLEW_MARGIN ?= 10
TILE_ECO_SETUP_MARGIN ?= 5
TILE_ECO_HOLD_BUFFER_PERCENT ?= 5
TILE_ECO_HOLD_MARGIN ?= 15
TILE_ECO_DETOUR ?= 10
TILE_ECO_ROW_INSET ?= 5
TILE_ECO_CLOCK_SLEW_PS ?= 60
TILE_ECO_VIOLATION_LIMIT ?= 10
TILE_ECO_ROUTE_ATTEMPTS ?= 6
TILE_ECO_REROUTE_ALL ?= 1
TILE_FINAL_SOURCE ?= 5_5_tune_held.odb
TILE_PROBE_ROUNDS ?= 3

# Kit Liberty unzipped for this build
TILE_LIBRARY_CACHE := $(call asap7_liberty_cache,$(TILE_BUILD))
$(eval $(call asap7_unzip_rule,$(TILE_BUILD)))

# Tool sessions with their log
tile_environment = TMPDIR=/tmp LIBRARY_CACHE=$(TILE_BUILD)/lib TILE_BUILD=$(TILE_BUILD) TILE_ABC_DELAY_PS=$(TILE_ABC_DELAY_PS) \
  TILE_OUT=$(TILE_OUT) TILE_VARIANT=$(TILE_VARIANT) TILE_THREADS=$(TILE_THREADS) \
  TILE_SLICE_LEF=$(TILE_SLICE_LEF) TILE_SLICE_LIB=$(TILE_SLICE_LIB) \
  TILE_SLICE_LIBS="$(TILE_SLICE_LIBS)" TILE_SDC="$(TILE_VARIANT_SDC) $(TILE_SDC)" \
  TILE_CHANNEL_WIDTH=$(TILE_CHANNEL_WIDTH) TILE_ASPECT_RATIO=$(TILE_ASPECT_RATIO) \
  TILE_SPINE_MIN_HEIGHT=$(TILE_SPINE_MIN_HEIGHT) TILE_NORTH_PIN_PITCH=$(TILE_NORTH_PIN_PITCH) \
  TILE_STRIP_HEIGHT=$(TILE_STRIP_HEIGHT) TILE_TAP_DISTANCE=$(TILE_TAP_DISTANCE) TILE_GCELL_SIZE=$(TILE_GCELL_SIZE) \
  TILE_MIN_ROUTING_LAYER=$(TILE_MIN_ROUTING_LAYER) TILE_MAX_ROUTING_LAYER=$(TILE_MAX_ROUTING_LAYER) \
  TILE_PLACE_DENSITY=$(TILE_PLACE_DENSITY) TILE_SCAN_ENABLE_FANOUT=$(TILE_SCAN_ENABLE_FANOUT) \
  TILE_PORT_BLOCK_PITCH=$(TILE_PORT_BLOCK_PITCH) \
  TILE_WIDE_TREE_LOADS=$(TILE_WIDE_TREE_LOADS) TILE_WIDE_TREE_SPAN=$(TILE_WIDE_TREE_SPAN) TILE_PULL_DISTANCE=$(TILE_PULL_DISTANCE) TILE_CTS_BUFFER=$(TILE_CTS_BUFFER) \
  TILE_TRUNK_BUFFER=$(TILE_TRUNK_BUFFER) TILE_TRUNK_SEGMENT=$(TILE_TRUNK_SEGMENT) \
  TILE_CTS_CLUSTER_SIZE=$(TILE_CTS_CLUSTER_SIZE) \
  TILE_CTS_CLUSTER_DIAMETER=$(TILE_CTS_CLUSTER_DIAMETER) \
  TILE_DELAY_BUFFER=$(TILE_DELAY_BUFFER) TILE_DELAY_ESTIMATE_PS=$(TILE_DELAY_ESTIMATE_PS) TILE_STRIP_CLOCK=$(TILE_STRIP_CLOCK) \
  TILE_REPAIR_TNS=$(TILE_REPAIR_TNS) TILE_REPAIR_PASSES=$(TILE_REPAIR_PASSES) \
  TILE_HOLD_MARGIN=$(TILE_HOLD_MARGIN) TILE_ROUTE_ADJUSTMENT=$(TILE_ROUTE_ADJUSTMENT) \
  TILE_SLICE_GDS=$(TILE_SLICE_GDS) TILE_PROBE_SOURCE=$(TILE_PROBE_SOURCE) TILE_PROBE_ROUNDS=$(TILE_PROBE_ROUNDS) \
  TILE_ROUTE_ROUNDS=$(TILE_ROUTE_ROUNDS) TILE_ROUTE_OVERFLOW_LIMIT=$(TILE_ROUTE_OVERFLOW_LIMIT) \
  TILE_ROUTE_ITERATIONS=$(TILE_ROUTE_ITERATIONS) TILE_ROUTE_REPAIR=$(TILE_ROUTE_REPAIR) \
  TILE_ROUTE_SETUP_MARGIN=$(TILE_ROUTE_SETUP_MARGIN) TILE_ROUTE_SLEW_MARGIN=$(TILE_ROUTE_SLEW_MARGIN) \
  TILE_ECO_SLEW_MARGIN=$(TILE_ECO_SLEW_MARGIN) TILE_ECO_SETUP_MARGIN=$(TILE_ECO_SETUP_MARGIN) \
  TILE_ECO_HOLD_BUFFER_PERCENT=$(TILE_ECO_HOLD_BUFFER_PERCENT) TILE_ECO_VIOLATION_LIMIT=$(TILE_ECO_VIOLATION_LIMIT) \
  TILE_ECO_HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN) TILE_ECO_DETOUR=$(TILE_ECO_DETOUR) TILE_ECO_ROW_INSET=$(TILE_ECO_ROW_INSET) TILE_ECO_CLOCK_SLEW_PS=$(TILE_ECO_CLOCK_SLEW_PS) \
  TILE_ECO_REROUTE_ALL=$(TILE_ECO_REROUTE_ALL) \
  TILE_FINAL_SOURCE=$(TILE_FINAL_SOURCE) \
  TILE_ROUTE_HOLD_REPAIR=$(TILE_ROUTE_HOLD_REPAIR)
tile_openroad = bash -o pipefail -c '$(tile_environment) $(3) $(OPENROAD) -no_init -no_splash \
  -threads $(TILE_THREADS) -exit $(1) 2>&1 | tee $(2)'

.PHONY: tile-synth tile-floorplan tile-place tile-picture tile-route-picture tile-rev2 tile-early tile-early-inputs tile-route-probe \
  tile-cts tile-global-route tile-route tile-final tile-signoff

# Synthesis
tile-synth: $(TILE_BUILD)/synth.v

$(eval $(call settings_rule,tile_synth,flow/tile/synth.tcl flow/common/platform.tcl scripts/tile_cells.py))
$(TILE_BUILD)/synth.v: $(call content,$(TILE_RTL_FILES) flow/tile/synth.tcl flow/common/platform.tcl \
  $(TILE_SLICE_LIB) $(TILE_LIBRARY_CACHE) scripts/tile_cells.py) $(call settings,tile_synth)
	@mkdir -p $(TILE_LOGS)
	bash -o pipefail -c '$(tile_environment) TILE_RTL_FILES="$(TILE_RTL_FILES)" \
	  $(YOSYS) -c flow/tile/synth.tcl 2>&1 | tee $(TILE_LOGS)/synth.log'
	$(PYTHON) scripts/tile_cells.py $@ --title "Tile after synthesis" \
	  --out $(TILE_BUILD)/synth_cells.rst

# Floorplan, pins and power grid
tile-floorplan: $(TILE_OUT)/1_floorplan.odb

$(eval $(call settings_rule,tile_$(TILE_VARIANT)_floorplan,$(TILE_FLOORPLAN_SCRIPTS)))
$(TILE_OUT)/1_floorplan.odb: $(call content,$(TILE_BUILD)/synth.v $(TILE_FLOORPLAN_SCRIPTS) \
  $(TILE_SLICE_LEF)) $(call settings,tile_$(TILE_VARIANT)_floorplan)
	@mkdir -p $(TILE_OUT) $(TILE_LOGS)
	$(call tile_openroad,flow/tile/floorplan.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_floorplan.log)

# Scan, placement and repair
tile-place: $(TILE_OUT)/2_place.odb

$(eval $(call settings_rule,tile_$(TILE_VARIANT)_place,$(TILE_PLACE_SCRIPTS) scripts/tile_cells.py))
$(TILE_OUT)/2_place.odb: $(call content,$(TILE_OUT)/1_floorplan.odb $(TILE_PLACE_SCRIPTS) \
  $(TILE_SDC) $(TILE_VARIANT_SDC) $(TILE_SLICE_LIBS) scripts/tile_cells.py) \
  $(call settings,tile_$(TILE_VARIANT)_place)
	$(call tile_openroad,flow/tile/place.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_place.log)
	$(PYTHON) scripts/tile_cells.py $(TILE_OUT)/2_place.v --title "Tile after placement" \
	  --out $(TILE_OUT)/place_cells.rst

# Clock tree and repair
TILE_STAGE_SCRIPTS := flow/tile/stages.tcl flow/tile/timing.tcl $(TILE_COMMON)

tile-cts: $(TILE_OUT)/3_cts.odb

TILE_CTS_SCRIPTS := flow/tile/cts.tcl flow/tile/clock_trunk.tcl flow/tile/scan.tcl $(TILE_STAGE_SCRIPTS)
$(eval $(call settings_rule,tile_$(TILE_VARIANT)_cts,$(TILE_CTS_SCRIPTS)))
$(TILE_OUT)/3_1_cts.odb: $(call content,$(TILE_OUT)/2_place.odb $(TILE_CTS_SCRIPTS) $(TILE_SDC)) \
  $(call settings,tile_$(TILE_VARIANT)_cts)
	$(call tile_openroad,flow/tile/cts.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_cts.log)

$(eval $(call settings_rule,tile_$(TILE_VARIANT)_cts_repair,flow/tile/cts_repair.tcl $(TILE_STAGE_SCRIPTS)))
$(TILE_OUT)/3_cts.odb: $(call content,$(TILE_OUT)/3_1_cts.odb flow/tile/cts_repair.tcl \
  $(TILE_STAGE_SCRIPTS) $(TILE_SDC) $(TILE_SLICE_LIBS) scripts/clock_report.py) \
  $(call settings,tile_$(TILE_VARIANT)_cts_repair)
	$(call tile_openroad,flow/tile/cts_repair.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_cts_repair.log)
	$(PYTHON) scripts/clock_report.py --arrivals $(TILE_OUT)/cts_clock_arrivals.txt \
	  --output $(TILE_OUT)/cts_clock_report.txt

# Global route, then detailed route once it has no overflow
tile-global-route: $(TILE_OUT)/4_global_route.odb
tile-route: $(TILE_OUT)/5_route.odb

$(eval $(call settings_rule,tile_$(TILE_VARIANT)_global_route,flow/tile/global_route.tcl $(TILE_STAGE_SCRIPTS)))
$(TILE_OUT)/4_global_route.odb: $(call content,$(TILE_OUT)/3_cts.odb flow/tile/global_route.tcl \
  $(TILE_STAGE_SCRIPTS)) $(call settings,tile_$(TILE_VARIANT)_global_route)
	$(call tile_openroad,flow/tile/global_route.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_global_route.log)

$(eval $(call settings_rule,tile_$(TILE_VARIANT)_detail_route,flow/tile/detail_route.tcl $(TILE_STAGE_SCRIPTS)))
$(TILE_OUT)/5_route.odb: $(call content,$(TILE_OUT)/4_global_route.odb flow/tile/detail_route.tcl \
  $(TILE_STAGE_SCRIPTS)) $(call settings,tile_$(TILE_VARIANT)_detail_route)
	$(call tile_openroad,flow/tile/detail_route.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_detail_route.log)

# Repair on the routed database, rerouting what the repair touched
# The stage reads the routed tile as sign-off does, filled and with final's
# net names, and sign-off's own parasitics of it, so that it repairs what
# sign-off reports. Both come from a final stage run in a folder of their own,
# beside the variant's, since sign-off takes a variant name without a slash.
.PHONY: tile-eco
TILE_ECO_SOURCE_DIR := $(TILE_BUILD)/$(TILE_VARIANT)-eco-source
TILE_ECO_PARASITICS := $(TILE_ECO_SOURCE_DIR)/signoff/parasitics

tile-eco: $(TILE_OUT)/5_1_eco.odb

# The source's own final stage takes its input and folder from the rule, so
# the final stage's source is left out of its settings.
$(eval $(call settings_rule,tile_$(TILE_VARIANT)_eco_source,flow/tile/final.tcl $(TILE_STAGE_SCRIPTS),TILE_FINAL_SOURCE TILE_OUT))
$(TILE_ECO_SOURCE_DIR)/6_final.odb: $(call content,$(TILE_OUT)/5_route.odb flow/tile/final.tcl \
  $(TILE_STAGE_SCRIPTS)) $(call settings,tile_$(TILE_VARIANT)_eco_source)
	@mkdir -p $(@D)
	$(call tile_openroad,flow/tile/final.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_eco_source.log,\
	  TILE_OUT=$(@D) TILE_FINAL_SOURCE=../$(TILE_VARIANT)/5_route.odb)

# Sign-off writes one SPEF a corner.
$(TILE_ECO_PARASITICS)/SS.spef: $(call content,$(TILE_ECO_SOURCE_DIR)/6_final.odb signoff/tile.toml)
	$(SIGNOFF) run signoff/tile.toml --only parasitics -D variant=$(TILE_VARIANT)-eco-source \
	  -D views=$(TILE_SLICE_VIEWS) -j $(TILE_THREADS) --out $(TILE_ECO_SOURCE_DIR)/signoff \
	  > $(TILE_LOGS)/$(TILE_VARIANT)_eco_parasitics.log 2>&1 \
	  || { tail -n 20 $(TILE_LOGS)/$(TILE_VARIANT)_eco_parasitics.log; echo "eco: sign-off's parasitics failed"; exit 1; }

$(eval $(call settings_rule,tile_$(TILE_VARIANT)_eco,flow/tile/eco.tcl flow/common/eco.tcl $(TILE_STAGE_SCRIPTS)))
$(TILE_OUT)/5_1_eco_repaired.odb: $(call content,$(TILE_ECO_SOURCE_DIR)/6_final.odb $(TILE_ECO_PARASITICS)/SS.spef \
  flow/tile/eco.tcl flow/common/eco.tcl $(TILE_STAGE_SCRIPTS) $(TILE_SDC) $(TILE_SLICE_LIBS)) \
  $(call settings,tile_$(TILE_VARIANT)_eco)
	rm -f $(TILE_OUT)/5_1_eco_retry_*.odb
	$(call tile_openroad,flow/tile/eco.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_eco.log,\
	  TILE_ECO_SOURCE=$(TILE_ECO_SOURCE_DIR)/6_final.odb TILE_ECO_PARASITICS=$(TILE_ECO_PARASITICS))

# Guides of the routed tile, for the nets that the repair left wired
$(TILE_OUT)/5_1_eco_guides.txt: $(call content,$(TILE_ECO_SOURCE_DIR)/6_final.odb flow/common/eco_guides.tcl \
  flow/common/eco.tcl)
	$(call tile_openroad,flow/common/eco_guides.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_eco_guides.log,\
	  ECO_GUIDES_SOURCE=$(TILE_ECO_SOURCE_DIR)/6_final.odb ECO_GUIDES=$@)

# Route the repaired tile
# The first attempt routes every net again on its guides, unless
# TILE_ECO_REROUTE_ALL is 0, when it routes the touched nets alone. A route
# that stops at a pin without access, or leaves violations, writes
# a database to start again from, and the next attempt runs in a new
# process. A stopped make starts again from the last such database, which
# the repair deletes when it runs.
$(eval $(call settings_rule,tile_$(TILE_VARIANT)_eco_route,flow/tile/eco_route.tcl flow/common/eco.tcl $(TILE_STAGE_SCRIPTS)))
$(TILE_OUT)/5_1_eco.odb: $(call content,$(TILE_OUT)/5_1_eco_repaired.odb $(TILE_OUT)/5_1_eco_guides.txt \
  flow/tile/eco_route.tcl flow/common/eco.tcl flow/common/wires.tcl $(TILE_STAGE_SCRIPTS) $(TILE_SDC) $(TILE_SLICE_LIBS)) $(call settings,tile_$(TILE_VARIANT)_eco_route)
	@input=$(TILE_OUT)/5_1_eco_repaired.odb; first=1; \
	last=$$(ls $(TILE_OUT)/5_1_eco_retry_*.odb 2>/dev/null | sed 's/.*_retry_//; s/\.odb//' | sort -n | tail -1 || true); \
	if [ -n "$$last" ]; then input=$(TILE_OUT)/5_1_eco_retry_$$last.odb; first=$$((last + 1)); fi; \
	for attempt in $$(seq $$first $(TILE_ECO_ROUTE_ATTEMPTS)); do \
	  retry=$(TILE_OUT)/5_1_eco_retry_$$attempt.odb; \
	  echo "eco: route attempt $$attempt from $$input"; \
	  export input retry attempt; \
	  $(call tile_openroad,flow/tile/eco_route.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_eco_route_$$attempt.log,\
	    TILE_ECO_ROUTE_INPUT=$$input TILE_ECO_RETRY=$$retry TILE_ECO_ATTEMPT=$$attempt \
	    TILE_ECO_ROUTE_ATTEMPTS=$(TILE_ECO_ROUTE_ATTEMPTS)) || exit 1; \
	  if [ ! -f $$retry ]; then exit 0; fi; \
	  input=$$retry; \
	done; echo "eco: the route stopped $(TILE_ECO_ROUTE_ATTEMPTS) times"; exit 1

# Threshold voltage swap on sign-off's parasitics of the repaired tile
# A swap keeps every wire, so the stage needs no route.
.PHONY: tile-swap
TILE_SWAP_SOURCE_DIR := $(TILE_BUILD)/$(TILE_VARIANT)-swap-source
TILE_SWAP_PARASITICS := $(TILE_SWAP_SOURCE_DIR)/signoff/parasitics
TILE_SWAP_SETUP_MARGIN_PS ?= 5
TILE_SWAP_HOLD_MARGIN_PS ?= 5
TILE_SWAP_ROUNDS ?= 8
TILE_MAX_SLVT_PCT ?= 28

tile-swap: $(TILE_OUT)/5_2_swap.odb

$(TILE_SWAP_SOURCE_DIR)/6_final.odb: $(call content,$(TILE_OUT)/5_1_eco.odb flow/tile/final.tcl \
  $(TILE_STAGE_SCRIPTS)) $(call settings,tile_$(TILE_VARIANT)_eco_source)
	@mkdir -p $(@D)
	$(call tile_openroad,flow/tile/final.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_swap_source.log,\
	  TILE_OUT=$(@D) TILE_FINAL_SOURCE=../$(TILE_VARIANT)/5_1_eco.odb)

$(TILE_SWAP_PARASITICS)/SS.spef: $(call content,$(TILE_SWAP_SOURCE_DIR)/6_final.odb signoff/tile.toml)
	$(SIGNOFF) run signoff/tile.toml --only parasitics -D variant=$(TILE_VARIANT)-swap-source \
	  -D views=$(TILE_SLICE_VIEWS) -j $(TILE_THREADS) --out $(TILE_SWAP_SOURCE_DIR)/signoff \
	  > $(TILE_LOGS)/$(TILE_VARIANT)_swap_parasitics.log 2>&1 \
	  || { tail -n 20 $(TILE_LOGS)/$(TILE_VARIANT)_swap_parasitics.log; echo "vt swap: sign-off's parasitics failed"; exit 1; }

$(eval $(call settings_rule,tile_$(TILE_VARIANT)_swap,flow/tile/vt_swap.tcl flow/common/vt_swap.tcl $(TILE_STAGE_SCRIPTS)))
$(TILE_OUT)/5_2_swap.odb: $(call content,$(TILE_SWAP_SOURCE_DIR)/6_final.odb $(TILE_SWAP_PARASITICS)/SS.spef \
  flow/tile/vt_swap.tcl flow/common/vt_swap.tcl flow/common/eco.tcl $(TILE_STAGE_SCRIPTS) $(TILE_SDC) \
  $(TILE_SLICE_LIBS)) $(call settings,tile_$(TILE_VARIANT)_swap)
	$(call tile_openroad,flow/tile/vt_swap.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_swap.log,\
	  TILE_SWAP_SOURCE=$(TILE_SWAP_SOURCE_DIR)/6_final.odb TILE_SWAP_PARASITICS=$(TILE_SWAP_PARASITICS) \
	  TILE_SWAP_SETUP_MARGIN_PS=$(TILE_SWAP_SETUP_MARGIN_PS) TILE_SWAP_HOLD_MARGIN_PS=$(TILE_SWAP_HOLD_MARGIN_PS) \
	  TILE_SWAP_ROUNDS=$(TILE_SWAP_ROUNDS) TILE_MAX_SLVT_PCT=$(TILE_MAX_SLVT_PCT))

# Clock and slew mends on the swapped tile
# The port strip's branches of the tree move a flavor at a time toward the
# mean clock arrival, the clock leaf nets with a slow slew are split, and the
# nets of slew misses are routed again on the upper layers. Only the nets
# that the split touched and those nets lose their wires, so the route
# stage routes them alone, with attempts as after the repair.
.PHONY: tile-mend
TILE_MEND_PORT_SKEW_PS ?= 25
TILE_MEND_SETUP_MARGIN_PS ?= 5
TILE_MEND_HOLD_MARGIN_PS ?= 5
TILE_MEND_HOLD_FLOOR_PS ?= 1
# Sign-off holds clock pins to 60 ps at TT
TILE_MEND_CLOCK_SLEW_PS ?= 55

tile-mend: $(TILE_OUT)/5_3_mend_held.odb

$(eval $(call settings_rule,tile_$(TILE_VARIANT)_mend,flow/tile/mend.tcl flow/tile/port_skew.tcl flow/tile/eco_session.tcl flow/common/vt_swap.tcl flow/common/eco.tcl \
  $(TILE_STAGE_SCRIPTS),TILE_MEND_SOURCE TILE_MEND_PARASITICS))
$(TILE_OUT)/5_3_mend_edited.odb: $(call content,$(TILE_OUT)/5_2_swap.odb $(TILE_SWAP_PARASITICS)/SS.spef \
  flow/tile/mend.tcl flow/tile/port_skew.tcl flow/tile/eco_session.tcl flow/common/vt_swap.tcl flow/common/eco.tcl $(TILE_STAGE_SCRIPTS) $(TILE_SDC) \
  $(TILE_SLICE_LIBS)) $(call settings,tile_$(TILE_VARIANT)_mend)
	rm -f $(TILE_OUT)/5_3_mend_retry_*.odb
	$(call tile_openroad,flow/tile/mend.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_mend.log,\
	  TILE_MEND_SOURCE=$(TILE_OUT)/5_2_swap.odb TILE_MEND_PARASITICS=$(TILE_SWAP_PARASITICS) \
	  TILE_MEND_PORT_SKEW_PS=$(TILE_MEND_PORT_SKEW_PS) TILE_MEND_SETUP_MARGIN_PS=$(TILE_MEND_SETUP_MARGIN_PS) \
	  TILE_MEND_HOLD_MARGIN_PS=$(TILE_MEND_HOLD_MARGIN_PS) TILE_MEND_HOLD_FLOOR_PS=$(TILE_MEND_HOLD_FLOOR_PS) \
	  TILE_MEND_CLOCK_SLEW_PS=$(TILE_MEND_CLOCK_SLEW_PS) TILE_SWAP_ROUNDS=$(TILE_SWAP_ROUNDS))

$(eval $(call settings_rule,tile_$(TILE_VARIANT)_mend_route,flow/tile/mend_route.tcl flow/tile/upper_shorts.tcl flow/common/eco.tcl \
  $(TILE_STAGE_SCRIPTS),TILE_MEND_ROUTE_INPUT TILE_MEND_RETRY TILE_MEND_ATTEMPT))
$(TILE_OUT)/5_3_mend.odb: $(call content,$(TILE_OUT)/5_3_mend_edited.odb flow/tile/mend_route.tcl flow/tile/upper_shorts.tcl \
  flow/common/eco.tcl flow/common/wires.tcl $(TILE_STAGE_SCRIPTS) $(TILE_SDC) $(TILE_SLICE_LIBS)) \
  $(call settings,tile_$(TILE_VARIANT)_mend_route)
	@input=$(TILE_OUT)/5_3_mend_edited.odb; first=1; \
	last=$$(ls $(TILE_OUT)/5_3_mend_retry_*.odb 2>/dev/null | sed 's/.*_retry_//; s/\.odb//' | sort -n | tail -1 || true); \
	if [ -n "$$last" ]; then input=$(TILE_OUT)/5_3_mend_retry_$$last.odb; first=$$((last + 1)); fi; \
	for attempt in $$(seq $$first $(TILE_ECO_ROUTE_ATTEMPTS)); do \
	  retry=$(TILE_OUT)/5_3_mend_retry_$$attempt.odb; \
	  echo "mend: route attempt $$attempt from $$input"; \
	  export input retry attempt; \
	  $(call tile_openroad,flow/tile/mend_route.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_mend_route_$$attempt.log,\
	    TILE_MEND_ROUTE_INPUT=$$input TILE_MEND_RETRY=$$retry TILE_MEND_ATTEMPT=$$attempt \
	    TILE_ECO_ROUTE_ATTEMPTS=$(TILE_ECO_ROUTE_ATTEMPTS)) || exit 1; \
	  if [ ! -f $$retry ]; then exit 0; fi; \
	  input=$$retry; \
	done; echo "mend: the route stopped $(TILE_ECO_ROUTE_ATTEMPTS) times"; exit 1

# Hold swaps on the route stage's own extraction, which keep every wire
$(eval $(call settings_rule,tile_$(TILE_VARIANT)_mend_hold,flow/tile/mend_hold.tcl flow/tile/route_hold.tcl flow/tile/eco_session.tcl flow/common/vt_swap.tcl \
  flow/common/eco.tcl))
$(TILE_OUT)/5_3_mend_held.odb: $(call content,$(TILE_OUT)/5_3_mend.odb flow/tile/mend_hold.tcl \
  flow/tile/route_hold.tcl flow/tile/eco_session.tcl flow/common/vt_swap.tcl flow/common/eco.tcl $(TILE_SDC) $(TILE_SLICE_LIBS)) $(call settings,tile_$(TILE_VARIANT)_mend_hold)
	$(call tile_openroad,flow/tile/mend_hold.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_mend_hold.log,\
	  TILE_MEND_SETUP_MARGIN_PS=$(TILE_MEND_SETUP_MARGIN_PS) TILE_MEND_HOLD_MARGIN_PS=$(TILE_MEND_HOLD_MARGIN_PS) \
	  TILE_SWAP_ROUNDS=$(TILE_SWAP_ROUNDS))

# Clock wire trim on sign-off's parasitics of the mended tile
# The drivers of clock leaf nets with a slow clock pin move to the middle
# of their registers, and the trunk nets that sign-off's M6.W.3 markers
# lay on take a rule of odd widths. Those nets and the nets of the moved
# drivers lose their wires and are routed again, with attempts as after
# the repair, and hold swaps follow on the route's own extraction.
.PHONY: tile-trim
TILE_MEND_SOURCE_DIR := $(TILE_BUILD)/$(TILE_VARIANT)-mend-source
TILE_MEND_PARASITICS := $(TILE_MEND_SOURCE_DIR)/signoff/parasitics
TILE_TRIM_CLOCK_SLEW_PS ?= 55
TILE_TRIM_SETUP_MARGIN_PS ?= 5
TILE_TRIM_HOLD_MARGIN_PS ?= 5

tile-trim: $(TILE_OUT)/5_4_trim_held.odb

$(eval $(call settings_rule,tile_$(TILE_VARIANT)_mend_source,flow/tile/final.tcl $(TILE_STAGE_SCRIPTS),TILE_FINAL_SOURCE TILE_OUT))
$(TILE_MEND_SOURCE_DIR)/6_final.odb: $(call content,$(TILE_OUT)/5_3_mend_held.odb flow/tile/final.tcl \
  $(TILE_STAGE_SCRIPTS)) $(call settings,tile_$(TILE_VARIANT)_mend_source)
	@mkdir -p $(@D)
	$(call tile_openroad,flow/tile/final.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_mend_source.log,\
	  TILE_OUT=$(@D) TILE_FINAL_SOURCE=../$(TILE_VARIANT)/5_3_mend_held.odb)

$(TILE_MEND_PARASITICS)/SS.spef: $(call content,$(TILE_MEND_SOURCE_DIR)/6_final.odb signoff/tile.toml)
	$(SIGNOFF) run signoff/tile.toml --only parasitics -D variant=$(TILE_VARIANT)-mend-source \
	  -D views=$(TILE_SLICE_VIEWS) -j $(TILE_THREADS) --out $(TILE_MEND_SOURCE_DIR)/signoff \
	  > $(TILE_LOGS)/$(TILE_VARIANT)_mend_parasitics.log 2>&1 \
	  || { tail -n 20 $(TILE_LOGS)/$(TILE_VARIANT)_mend_parasitics.log; echo "trim: sign-off's parasitics failed"; exit 1; }

$(eval $(call settings_rule,tile_$(TILE_VARIANT)_trim,flow/tile/trim.tcl flow/tile/eco_session.tcl flow/common/eco.tcl \
  $(TILE_STAGE_SCRIPTS),TILE_TRIM_SOURCE TILE_TRIM_PARASITICS))
$(TILE_OUT)/5_4_trim_edited.odb: $(call content,$(TILE_OUT)/5_3_mend_held.odb $(TILE_MEND_PARASITICS)/SS.spef \
  flow/tile/trim.tcl flow/tile/eco_session.tcl flow/common/eco.tcl $(TILE_STAGE_SCRIPTS) $(TILE_SDC) \
  $(TILE_SLICE_LIBS)) $(call settings,tile_$(TILE_VARIANT)_trim)
	rm -f $(TILE_OUT)/5_4_trim_retry_*.odb
	$(call tile_openroad,flow/tile/trim.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_trim.log,\
	  TILE_TRIM_SOURCE=$(TILE_OUT)/5_3_mend_held.odb TILE_TRIM_PARASITICS=$(TILE_MEND_PARASITICS) \
	  TILE_TRIM_CLOCK_SLEW_PS=$(TILE_TRIM_CLOCK_SLEW_PS))

$(eval $(call settings_rule,tile_$(TILE_VARIANT)_trim_route,flow/tile/trim_route.tcl flow/tile/stage_route.tcl \
  flow/common/eco.tcl $(TILE_STAGE_SCRIPTS),TILE_ROUTE_INPUT TILE_ROUTE_RETRY TILE_ROUTE_ATTEMPT))
$(TILE_OUT)/5_4_trim.odb: $(call content,$(TILE_OUT)/5_4_trim_edited.odb flow/tile/trim_route.tcl flow/tile/stage_route.tcl \
  flow/common/eco.tcl flow/common/wires.tcl $(TILE_STAGE_SCRIPTS) $(TILE_SDC) $(TILE_SLICE_LIBS)) \
  $(call settings,tile_$(TILE_VARIANT)_trim_route)
	@input=$(TILE_OUT)/5_4_trim_edited.odb; first=1; \
	last=$$(ls $(TILE_OUT)/5_4_trim_retry_*.odb 2>/dev/null | sed 's/.*_retry_//; s/\.odb//' | sort -n | tail -1 || true); \
	if [ -n "$$last" ]; then input=$(TILE_OUT)/5_4_trim_retry_$$last.odb; first=$$((last + 1)); fi; \
	for attempt in $$(seq $$first $(TILE_ECO_ROUTE_ATTEMPTS)); do \
	  retry=$(TILE_OUT)/5_4_trim_retry_$$attempt.odb; \
	  echo "trim: route attempt $$attempt from $$input"; \
	  export input retry attempt; \
	  $(call tile_openroad,flow/tile/trim_route.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_trim_route_$$attempt.log,\
	    TILE_ROUTE_INPUT=$$input TILE_ROUTE_RETRY=$$retry TILE_ROUTE_ATTEMPT=$$attempt \
	    TILE_ECO_ROUTE_ATTEMPTS=$(TILE_ECO_ROUTE_ATTEMPTS)) || exit 1; \
	  if [ ! -f $$retry ]; then exit 0; fi; \
	  input=$$retry; \
	done; echo "trim: the route stopped $(TILE_ECO_ROUTE_ATTEMPTS) times"; exit 1

# Hold swaps on the route stage's own extraction, which keep every wire
$(eval $(call settings_rule,tile_$(TILE_VARIANT)_trim_hold,flow/tile/trim_hold.tcl flow/tile/route_hold.tcl flow/tile/eco_session.tcl flow/common/vt_swap.tcl \
  flow/common/eco.tcl))
$(TILE_OUT)/5_4_trim_held.odb: $(call content,$(TILE_OUT)/5_4_trim.odb flow/tile/trim_hold.tcl \
  flow/tile/route_hold.tcl flow/tile/eco_session.tcl flow/common/vt_swap.tcl flow/common/eco.tcl $(TILE_SDC) $(TILE_SLICE_LIBS)) $(call settings,tile_$(TILE_VARIANT)_trim_hold)
	$(call tile_openroad,flow/tile/trim_hold.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_trim_hold.log,\
	  TILE_TRIM_SETUP_MARGIN_PS=$(TILE_TRIM_SETUP_MARGIN_PS) TILE_TRIM_HOLD_MARGIN_PS=$(TILE_TRIM_HOLD_MARGIN_PS) \
	  TILE_SWAP_ROUNDS=$(TILE_SWAP_ROUNDS))

# Tune on slice views from sign-off's parasitics
# The slice views written from sign-off's SPEF read the slices' outputs
# later, so that the enables of two clock gate copies miss setup. The
# stage reads the trimmed tile with sign-off's parasitics of its own final
# database, delays those gates' clocks, swaps flavors for the other setup
# misses, moves the port strip's clock toward the mean and delays the
# input paths that then miss hold. The new cells' nets are routed, and
# hold swaps follow on the route's own extraction.
.PHONY: tile-tune
TILE_TRIM_SOURCE_DIR := $(TILE_BUILD)/$(TILE_VARIANT)-trim-source
TILE_TRIM_PARASITICS := $(TILE_TRIM_SOURCE_DIR)/signoff/parasitics
TILE_TUNE_SETUP_MARGIN_PS ?= 5
TILE_TUNE_HOLD_MARGIN_PS ?= 5
TILE_TUNE_GATE_MARGIN_PS ?= 15
TILE_TUNE_DELAY_CELL ?= BUFx2_ASAP7_75t_L
TILE_TUNE_MAX_DELAY_CELLS ?= 8
TILE_TUNE_PORT_SKEW_PS ?= 30
TILE_TUNE_HOLD_FLOOR_PS ?= -25
TILE_TUNE_INPUT_DELAY_CELL ?= BUFx2_ASAP7_75t_R
TILE_TUNE_MAX_INPUT_DELAY_CELLS ?= 2

tile-tune: $(TILE_OUT)/5_5_tune_held.odb

$(eval $(call settings_rule,tile_$(TILE_VARIANT)_trim_source,flow/tile/final.tcl $(TILE_STAGE_SCRIPTS),TILE_FINAL_SOURCE TILE_OUT))
$(TILE_TRIM_SOURCE_DIR)/6_final.odb: $(call content,$(TILE_OUT)/5_4_trim_held.odb flow/tile/final.tcl \
  $(TILE_STAGE_SCRIPTS)) $(call settings,tile_$(TILE_VARIANT)_trim_source)
	@mkdir -p $(@D)
	$(call tile_openroad,flow/tile/final.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_trim_source.log,\
	  TILE_OUT=$(@D) TILE_FINAL_SOURCE=../$(TILE_VARIANT)/5_4_trim_held.odb)

$(TILE_TRIM_PARASITICS)/SS.spef: $(call content,$(TILE_TRIM_SOURCE_DIR)/6_final.odb signoff/tile.toml)
	$(SIGNOFF) run signoff/tile.toml --only parasitics -D variant=$(TILE_VARIANT)-trim-source \
	  -D views=$(TILE_SLICE_VIEWS) -j $(TILE_THREADS) --out $(TILE_TRIM_SOURCE_DIR)/signoff \
	  > $(TILE_LOGS)/$(TILE_VARIANT)_trim_parasitics.log 2>&1 \
	  || { tail -n 20 $(TILE_LOGS)/$(TILE_VARIANT)_trim_parasitics.log; echo "tune: sign-off's parasitics failed"; exit 1; }

$(eval $(call settings_rule,tile_$(TILE_VARIANT)_tune,flow/tile/tune.tcl flow/tile/port_skew.tcl flow/tile/eco_session.tcl flow/common/eco.tcl \
  flow/common/vt_swap.tcl $(TILE_STAGE_SCRIPTS),TILE_TUNE_SOURCE TILE_TUNE_PARASITICS))
$(TILE_OUT)/5_5_tune_edited.odb: $(call content,$(TILE_OUT)/5_4_trim_held.odb $(TILE_TRIM_PARASITICS)/SS.spef \
  flow/tile/tune.tcl flow/tile/port_skew.tcl flow/tile/eco_session.tcl flow/common/eco.tcl flow/common/vt_swap.tcl $(TILE_STAGE_SCRIPTS) \
  $(TILE_SDC) $(TILE_SLICE_LIBS)) $(call settings,tile_$(TILE_VARIANT)_tune)
	rm -f $(TILE_OUT)/5_5_tune_retry_*.odb
	$(call tile_openroad,flow/tile/tune.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_tune.log,\
	  TILE_TUNE_SOURCE=$(TILE_OUT)/5_4_trim_held.odb TILE_TUNE_PARASITICS=$(TILE_TRIM_PARASITICS) \
	  TILE_TUNE_SETUP_MARGIN_PS=$(TILE_TUNE_SETUP_MARGIN_PS) TILE_TUNE_HOLD_MARGIN_PS=$(TILE_TUNE_HOLD_MARGIN_PS) \
	  TILE_TUNE_GATE_MARGIN_PS=$(TILE_TUNE_GATE_MARGIN_PS) TILE_TUNE_DELAY_CELL=$(TILE_TUNE_DELAY_CELL) \
	  TILE_TUNE_MAX_DELAY_CELLS=$(TILE_TUNE_MAX_DELAY_CELLS) TILE_TUNE_PORT_SKEW_PS=$(TILE_TUNE_PORT_SKEW_PS) \
	  TILE_TUNE_HOLD_FLOOR_PS=$(TILE_TUNE_HOLD_FLOOR_PS) TILE_TUNE_INPUT_DELAY_CELL=$(TILE_TUNE_INPUT_DELAY_CELL) \
	  TILE_TUNE_MAX_INPUT_DELAY_CELLS=$(TILE_TUNE_MAX_INPUT_DELAY_CELLS) TILE_SWAP_ROUNDS=$(TILE_SWAP_ROUNDS))

$(eval $(call settings_rule,tile_$(TILE_VARIANT)_tune_route,flow/tile/tune_route.tcl flow/tile/stage_route.tcl \
  flow/common/eco.tcl $(TILE_STAGE_SCRIPTS),TILE_ROUTE_INPUT TILE_ROUTE_RETRY TILE_ROUTE_ATTEMPT))
$(TILE_OUT)/5_5_tune.odb: $(call content,$(TILE_OUT)/5_5_tune_edited.odb flow/tile/tune_route.tcl flow/tile/stage_route.tcl \
  flow/common/eco.tcl flow/common/wires.tcl $(TILE_STAGE_SCRIPTS) $(TILE_SDC) $(TILE_SLICE_LIBS)) \
  $(call settings,tile_$(TILE_VARIANT)_tune_route)
	@input=$(TILE_OUT)/5_5_tune_edited.odb; first=1; \
	last=$$(ls $(TILE_OUT)/5_5_tune_retry_*.odb 2>/dev/null | sed 's/.*_retry_//; s/\.odb//' | sort -n | tail -1 || true); \
	if [ -n "$$last" ]; then input=$(TILE_OUT)/5_5_tune_retry_$$last.odb; first=$$((last + 1)); fi; \
	for attempt in $$(seq $$first $(TILE_ECO_ROUTE_ATTEMPTS)); do \
	  retry=$(TILE_OUT)/5_5_tune_retry_$$attempt.odb; \
	  echo "tune: route attempt $$attempt from $$input"; \
	  export input retry attempt; \
	  $(call tile_openroad,flow/tile/tune_route.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_tune_route_$$attempt.log,\
	    TILE_ROUTE_INPUT=$$input TILE_ROUTE_RETRY=$$retry TILE_ROUTE_ATTEMPT=$$attempt \
	    TILE_ECO_ROUTE_ATTEMPTS=$(TILE_ECO_ROUTE_ATTEMPTS)) || exit 1; \
	  if [ ! -f $$retry ]; then exit 0; fi; \
	  input=$$retry; \
	done; echo "tune: the route stopped $(TILE_ECO_ROUTE_ATTEMPTS) times"; exit 1

# Hold swaps on the route stage's own extraction, then the port skew again
$(eval $(call settings_rule,tile_$(TILE_VARIANT)_tune_hold,flow/tile/tune_hold.tcl flow/tile/route_hold.tcl flow/tile/eco_session.tcl \
  flow/tile/port_skew.tcl flow/common/vt_swap.tcl flow/common/eco.tcl))
$(TILE_OUT)/5_5_tune_held.odb: $(call content,$(TILE_OUT)/5_5_tune.odb flow/tile/tune_hold.tcl flow/tile/route_hold.tcl flow/tile/eco_session.tcl \
  flow/tile/port_skew.tcl flow/common/vt_swap.tcl flow/common/eco.tcl $(TILE_SDC) $(TILE_SLICE_LIBS)) \
  $(call settings,tile_$(TILE_VARIANT)_tune_hold)
	$(call tile_openroad,flow/tile/tune_hold.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_tune_hold.log,\
	  TILE_TUNE_SETUP_MARGIN_PS=$(TILE_TUNE_SETUP_MARGIN_PS) TILE_TUNE_HOLD_MARGIN_PS=$(TILE_TUNE_HOLD_MARGIN_PS) \
	  TILE_TUNE_PORT_SKEW_PS=$(TILE_TUNE_PORT_SKEW_PS) TILE_SWAP_ROUNDS=$(TILE_SWAP_ROUNDS))

# Fill, final database and GDS
# The final stage reads the tuned database, or an earlier one where
# TILE_FINAL_SOURCE names it.
tile-final: $(TILE_OUT)/6_final.gds

$(eval $(call settings_rule,tile_$(TILE_VARIANT)_final,flow/tile/final.tcl $(TILE_STAGE_SCRIPTS)))
$(TILE_OUT)/6_final.odb: $(call content,$(TILE_OUT)/$(TILE_FINAL_SOURCE) flow/tile/final.tcl \
  $(TILE_STAGE_SCRIPTS)) $(call settings,tile_$(TILE_VARIANT)_final)
	$(call tile_openroad,flow/tile/final.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_final.log)

$(eval $(call settings_rule,tile_$(TILE_VARIANT)_gds,flow/tile/gds.py))
$(TILE_OUT)/6_final.gds: $(call content,$(TILE_OUT)/6_final.odb flow/tile/gds.py flow/common/covered_wires.py \
  flow/common/add_wires.py $(wildcard $(TILE_SLICE_GDS))) $(call settings,tile_$(TILE_VARIANT)_gds)
	bash -o pipefail -c '$(tile_environment) $(KLAYOUT) -zz -r flow/tile/gds.py \
	  2>&1 | tee $(TILE_LOGS)/$(TILE_VARIANT)_gds.log'
	$(call add_covered_wires,$(TILE_OUT)/6_final.odb,$@,mla_tile,$(TILE_LOGS)/$(TILE_VARIANT)_gds_wires.log)

# Whole sign-off, one folder a variant
tile-signoff: $(TILE_OUT)/6_final.gds
	$(SIGNOFF) run signoff/tile.toml -D variant=$(TILE_VARIANT) -D views=$(TILE_SLICE_VIEWS) \
	  -j $(TILE_THREADS) --out build/signoff/tile-$(TILE_VARIANT)

# Layout picture
tile-picture: $(TILE_OUT)/place.png

$(TILE_OUT)/place.png: $(call content,$(TILE_OUT)/2_place.odb flow/tile/picture.tcl)
	bash -o pipefail -c 'QT_QPA_PLATFORM=offscreen TILE_PICTURE_DB=$(TILE_OUT)/2_place.odb TILE_PICTURE=$@ \
	  $(OPENROAD) -no_splash -gui flow/tile/picture.tcl 2>&1 | tee $(TILE_LOGS)/$(TILE_VARIANT)_picture.log'
	test -s $@

tile-route-picture: $(TILE_OUT)/route.png

$(TILE_OUT)/route.png: $(call content,$(TILE_OUT)/6_final.odb flow/tile/picture.tcl)
	bash -o pipefail -c 'QT_QPA_PLATFORM=offscreen TILE_PICTURE_DB=$(TILE_OUT)/6_final.odb TILE_PICTURE=$@ \
	  TILE_PICTURE_KIND=route $(OPENROAD) -no_splash -gui flow/tile/picture.tcl 2>&1 \
	  | tee $(TILE_LOGS)/$(TILE_VARIANT)_route_picture.log'
	test -s $@

# Port revision at placement
# The base placement is timed with the revised pins and budgets, and the
# revision is placed afresh from its own floorplan beside it.
tile-rev2: $(TILE_BUILD)/base/2_place.odb
	$(MAKE) --no-print-directory $(TILE_BUILD)/rev2/2_place.odb TILE_VARIANT=rev2
	$(MAKE) --no-print-directory $(TILE_BUILD)/rev2/base_placement.rpt

$(eval $(call settings_rule,tile_rev2_base_placement,flow/tile/rev2_pins.tcl flow/tile/pins.tcl flow/tile/timing.tcl $(TILE_COMMON)))
$(TILE_BUILD)/rev2/base_placement.rpt: $(call content,$(TILE_BUILD)/base/2_place.odb \
  flow/tile/rev2_pins.tcl flow/tile/pins.tcl flow/tile/timing.tcl $(TILE_COMMON) $(TILE_SDC) \
  constraints/tile_rev2.sdc) $(call settings,tile_rev2_base_placement)
	@mkdir -p $(TILE_BUILD)/rev2
	$(call tile_openroad,flow/tile/rev2_pins.tcl,$(TILE_LOGS)/rev2_base_placement.log)

# Inputs of signoff run --early
tile-early-inputs: $(TILE_BUILD)/synth.v $(TILE_SDC) constraints/tile_func.sdc \
                   constraints/tile_shift.sdc constraints/tile_rev2.sdc

SIGNOFF ?= signoff
KLAYOUT ?= klayout

tile-early: tile-early-inputs
	$(SIGNOFF) run signoff/tile.toml --early $(TILE_BUILD)/synth.v

# Global route probe
# Routes a placed or clock-tree database globally without repair, writes the
# congestion report and guides, and maps them by region.
tile-route-probe: $(TILE_OUT)/$(TILE_PROBE_SOURCE).odb flow/tile/route_probe.tcl scripts/congestion_map.py
	$(call tile_openroad,flow/tile/route_probe.tcl,$(TILE_LOGS)/$(TILE_VARIANT)_probe_$(TILE_PROBE_SOURCE).log)
	$(PYTHON) scripts/congestion_map.py $(TILE_OUT)/probe_$(TILE_PROBE_SOURCE)_congestion.rpt \
	  --guides $(TILE_OUT)/probe_$(TILE_PROBE_SOURCE).guide --regions $(TILE_OUT)/probe_$(TILE_PROBE_SOURCE)_regions.txt \
	  | tee $(TILE_OUT)/probe_$(TILE_PROBE_SOURCE)_map.txt
