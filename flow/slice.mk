# Slice flow

ifndef ASAP7_DIR
include flow/common/platform.mk
endif
include flow/common/gds.mk

SLICE_TOP := mla_slice
SLICE_BUILD := build/slice
SLICE_THREADS ?= 6
SLICE_LOGS := $(SLICE_BUILD)/logs
SLICE_REPORTS := $(SLICE_BUILD)/reports

# Sources, from the design description that sign-off reads
SLICE_DESIGN := designs/slice.json
SLICE_RTL_FILES := $(wildcard $(shell $(PYTHON) -c \
  "import json; print(' '.join(json.load(open('$(SLICE_DESIGN)'))['files']))"))
SLICE_SDC := constraints/slice.sdc
SLICE_MODEL_SDC := constraints/slice_model.sdc
SLICE_COMMON := flow/common/platform.tcl flow/common/checks.tcl

# Synthesis
# ABC maps for delay to the logic's share of the 833.3 ps period: less 25 ps of
# setup uncertainty, about 60 ps of clock to QN and 28 ps of setup at SS, and
# the 5% late derate. ABC sees no wire and no register.
SLICE_ABC_DELAY_PS := 680

# Floorplan
SLICE_UTILIZATION := 54
SLICE_ASPECT_RATIO := 1.5
# The outline that the fifth pass's synthesis gave at 54% and 1.5:1, frozen
# so that the tile keeps its floorplan. Empty derives it from synthesis.
SLICE_DIE_SIZE := 212.544 140.4
SLICE_CORE_MARGIN := 1.08
SLICE_CHANNEL_WIDTH := 12
SLICE_MACRO_HALO := 1.08
SLICE_PIN_KEEPOUT := 2.16
SLICE_COLUMN_MIN_WIDTH := 10
SLICE_TAP_DISTANCE := 25
SLICE_PIN_EDGE := north
SLICE_PIN_LAYER := M5
SLICE_PIN_ORDER := wt_ ab_ ctl_ res_ scan clk rst_n
SLICE_POWER_PIN_LAYER := M6

# Placement
SLICE_PLACE_DENSITY := 0.60
SLICE_GPL_TIMING_DRIVEN := 1
SLICE_SCAN_ENABLE_FANOUT := 16
SLICE_SLEW_MARGIN := 20
SLICE_REPAIR_ITERATIONS := 300
SLICE_MIN_ROUTING_LAYER := M2
SLICE_MAX_ROUTING_LAYER := M6
SLICE_MAX_SLVT_PCT := 28

# Stage results
SLICE_SYNTH := $(SLICE_BUILD)/1_synth.v
SLICE_FLOORPLAN := $(SLICE_BUILD)/2_floorplan.odb
SLICE_GLOBAL_PLACED := $(SLICE_BUILD)/3_1_global_place.odb
SLICE_DETAIL_PLACED := $(SLICE_BUILD)/3_2_place.odb
SLICE_CI_PLACED := $(SLICE_BUILD)/ci/3_1_global_place.odb
SLICE_PLACED := $(SLICE_CI_PLACED)
SLICE_VIEWS_DIR := $(SLICE_BUILD)/views
SLICE_VIEWS := $(SLICE_VIEWS_DIR)/mla_slice.lef
SLICE_VIEW_LIBS := $(foreach corner,SS TT FF,$(SLICE_VIEWS_DIR)/mla_slice_$(corner).lib)

# The views come from the final database, with the built tree and sign-off's parasitics
# OpenROAD's own extraction read the slice's clock insertion 110 ps and its
# clock to output 170 ps earlier than sign-off's at SS, so a tile timed on
# such views passed paths that flat timing failed. CI writes its own views
# from its placement, with ideal clocks and estimated wires.
SLICE_VIEWS_SOURCE ?= $(SLICE_BUILD)/6_final.odb
SLICE_VIEWS_PROPAGATED ?= 1
SLICE_VIEWS_PARASITICS ?= signoff
SLICE_VIEWS_SIGNOFF := $(SLICE_BUILD)/views_source/signoff
SLICE_VIEWS_SPEF := $(if $(filter signoff,$(SLICE_VIEWS_PARASITICS)),$(SLICE_VIEWS_SIGNOFF)/parasitics/SS.spef)

# Kit Liberty unzipped for this build
SLICE_LIBRARY_CACHE := $(call asap7_liberty_cache,$(SLICE_BUILD))
$(eval $(call asap7_unzip_rule,$(SLICE_BUILD)))

# Tool sessions with their log
slice_environment = TMPDIR=/tmp LIBRARY_CACHE=$(SLICE_BUILD)/lib \
  SLICE_TOP=$(SLICE_TOP) SLICE_BUILD=$(SLICE_BUILD) SLICE_THREADS=$(SLICE_THREADS) \
  SLICE_SDC=$(SLICE_SDC) SLICE_MODEL_SDC=$(SLICE_MODEL_SDC) \
  SLICE_ABC_DELAY_PS=$(SLICE_ABC_DELAY_PS) \
  SLICE_UTILIZATION=$(SLICE_UTILIZATION) SLICE_ASPECT_RATIO=$(SLICE_ASPECT_RATIO) \
  SLICE_CORE_MARGIN=$(SLICE_CORE_MARGIN) SLICE_CHANNEL_WIDTH=$(SLICE_CHANNEL_WIDTH) SLICE_DIE_SIZE="$(SLICE_DIE_SIZE)" \
  SLICE_MACRO_HALO=$(SLICE_MACRO_HALO) SLICE_PIN_KEEPOUT=$(SLICE_PIN_KEEPOUT) SLICE_COLUMN_MIN_WIDTH=$(SLICE_COLUMN_MIN_WIDTH) \
  SLICE_TAP_DISTANCE=$(SLICE_TAP_DISTANCE) SLICE_PIN_EDGE=$(SLICE_PIN_EDGE) SLICE_PIN_LAYER=$(SLICE_PIN_LAYER) \
  SLICE_PIN_ORDER="$(SLICE_PIN_ORDER)" SLICE_POWER_PIN_LAYER=$(SLICE_POWER_PIN_LAYER) \
  SLICE_PLACE_DENSITY=$(SLICE_PLACE_DENSITY) SLICE_SCAN_ENABLE_FANOUT=$(SLICE_SCAN_ENABLE_FANOUT) \
  SLICE_SLEW_MARGIN=$(SLICE_SLEW_MARGIN) \
  SLICE_REPAIR_ITERATIONS=$(SLICE_REPAIR_ITERATIONS) \
  SLICE_MIN_ROUTING_LAYER=$(SLICE_MIN_ROUTING_LAYER) \
  SLICE_MAX_ROUTING_LAYER=$(SLICE_MAX_ROUTING_LAYER) SLICE_VIEWS_DIR=$(SLICE_VIEWS_DIR) \
  SLICE_VIEWS_SOURCE=$(SLICE_VIEWS_SOURCE) SLICE_VIEWS_PROPAGATED=$(SLICE_VIEWS_PROPAGATED) \
  SLICE_VIEWS_PARASITICS=$(SLICE_VIEWS_PARASITICS) SLICE_VIEWS_SPEF_DIR=$(SLICE_VIEWS_SIGNOFF)/parasitics
slice_openroad = $(slice_environment) $(3) $(OPENROAD) -no_init -no_splash -threads $(SLICE_THREADS) \
  -exit $(1) > $(2) 2>&1 || { tail -n 40 $(2); echo "$(1) failed, log in $(2)"; exit 1; }
SLICE_LEFS := $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeram_256x64.lef
slice_cell_report = $(PYTHON) scripts/slice_cell_report.py $(1) --top $(SLICE_TOP) \
  --lef $(SLICE_LEFS) --output $(2)

.PHONY: slice-synth slice-floorplan slice-global-place slice-ci-place slice-detail-place slice-views

# Synthesis
slice-synth: $(SLICE_SYNTH)

$(eval $(call settings_rule,slice_synth,flow/slice/synth.tcl flow/common/platform.tcl scripts/slice_cell_report.py))
$(SLICE_SYNTH): $(call content,$(SLICE_RTL_FILES) $(SLICE_DESIGN) flow/slice/synth.tcl \
  flow/common/platform.tcl $(SLICE_LIBRARY_CACHE) scripts/slice_cell_report.py) \
  $(call settings,slice_synth)
	@test -n "$(SLICE_RTL_FILES)" || { echo "slice: no RTL files from $(SLICE_DESIGN)"; exit 1; }
	@mkdir -p $(SLICE_LOGS) $(SLICE_REPORTS)
	$(slice_environment) SLICE_RTL_FILES="$(SLICE_RTL_FILES)" $(YOSYS) -c flow/slice/synth.tcl \
	  > $(SLICE_LOGS)/1_synth.log 2>&1 || { tail -n 40 $(SLICE_LOGS)/1_synth.log; exit 1; }
	$(call slice_cell_report,$@,$(SLICE_REPORTS)/1_synth_cells.txt)

# Floorplan, taps, ports and power grid
slice-floorplan: $(SLICE_FLOORPLAN)

$(eval $(call settings_rule,slice_floorplan,flow/slice/floorplan.tcl $(SLICE_COMMON)))
$(SLICE_FLOORPLAN): $(call content,$(SLICE_SYNTH) flow/slice/floorplan.tcl $(SLICE_COMMON) \
  $(SLICE_SDC)) $(call settings,slice_floorplan)
	$(call slice_openroad,flow/slice/floorplan.tcl,$(SLICE_LOGS)/2_floorplan.log)

# Scan flops and global placement
slice-global-place: $(SLICE_GLOBAL_PLACED)

$(eval $(call settings_rule,slice_global_place,flow/slice/global_place.tcl flow/common/scan.tcl $(SLICE_COMMON)))
$(SLICE_GLOBAL_PLACED): $(call content,$(SLICE_FLOORPLAN) flow/slice/global_place.tcl \
  flow/common/scan.tcl $(SLICE_COMMON) $(SLICE_SDC)) $(call settings,slice_global_place)
	$(call slice_openroad,flow/slice/global_place.tcl,$(SLICE_LOGS)/3_1_global_place.log,\
	  SLICE_GPL_OUTPUT=$@ SLICE_GPL_TIMING_DRIVEN=$(SLICE_GPL_TIMING_DRIVEN))

# The same for CI, placed for wirelength alone so that it takes minutes
# It stops on an unmatched constraint, an unconstrained endpoint, an illegal
# macro or a supply pin off its net.
slice-ci-place: $(SLICE_CI_PLACED)

$(eval $(call settings_rule,slice_ci_place,flow/slice/global_place.tcl flow/slice/legalize.tcl flow/common/scan.tcl $(SLICE_COMMON)))
$(SLICE_CI_PLACED): $(call content,$(SLICE_FLOORPLAN) flow/slice/global_place.tcl flow/slice/legalize.tcl \
  flow/common/scan.tcl $(SLICE_COMMON) $(SLICE_SDC)) $(call settings,slice_ci_place)
	@mkdir -p $(@D)
	$(call slice_openroad,flow/slice/global_place.tcl,$(SLICE_LOGS)/ci_global_place.log,\
	  SLICE_GPL_OUTPUT=$@ SLICE_GPL_TIMING_DRIVEN=0)
	$(call slice_openroad,flow/slice/legalize.tcl,$(SLICE_LOGS)/ci_legalize.log,SLICE_GPL_OUTPUT=$@)

# Repair, detailed placement and timing
slice-detail-place: $(SLICE_DETAIL_PLACED)

$(eval $(call settings_rule,slice_place,flow/slice/place.tcl flow/common/scan.tcl $(SLICE_COMMON) scripts/slice_cell_report.py scripts/slice_layout_image.py scripts/slice_timing_summary.py))
$(SLICE_DETAIL_PLACED): $(call content,$(SLICE_GLOBAL_PLACED) flow/slice/place.tcl \
  flow/common/scan.tcl $(SLICE_COMMON) $(SLICE_SDC) scripts/slice_cell_report.py \
  scripts/slice_layout_image.py scripts/slice_timing_summary.py) $(call settings,slice_place)
	$(call slice_openroad,flow/slice/place.tcl,$(SLICE_LOGS)/3_2_place.log)
	$(PYTHON_EXE) scripts/slice_layout_image.py $(SLICE_BUILD)/3_2_place.def $(SLICE_BUILD)/3_2_place.png \
	  --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(SLICE_LEFS)
	$(PYTHON) scripts/slice_timing_summary.py $(SLICE_REPORTS)/3_2_setup_endpoints.rpt \
	  --output $(SLICE_REPORTS)/3_2_setup_by_unit.txt
	$(call slice_cell_report,$(SLICE_BUILD)/3_2_place.v,$(SLICE_REPORTS)/3_2_place_cells.txt) \
	  --max-slvt-pct $(SLICE_MAX_SLVT_PCT)

# Views for the tile
# Each corner's timing model is written in a session of its own.
slice-views: $(SLICE_VIEWS) $(SLICE_VIEW_LIBS)

$(eval $(call settings_rule,slice_views_lef,flow/slice/views.tcl $(SLICE_COMMON)))
$(SLICE_VIEWS): $(call content,$(SLICE_VIEWS_SOURCE) flow/slice/views.tcl flow/common/views.tcl $(SLICE_COMMON)) \
  $(call settings,slice_views_lef)
	@mkdir -p $(SLICE_VIEWS_DIR)
	$(call slice_openroad,flow/slice/views.tcl,$(SLICE_LOGS)/views_lef.log,SLICE_VIEW=lef)

# Sign-off writes one SPEF a corner from the final database and GDS.
$(SLICE_VIEWS_SIGNOFF)/parasitics/SS.spef: $(call content,$(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.gds signoff/slice.toml)
	@mkdir -p $(SLICE_LOGS)
	$(SIGNOFF) run signoff/slice.toml --only parasitics -j $(SLICE_THREADS) --out $(SLICE_VIEWS_SIGNOFF) \
	  > $(SLICE_LOGS)/views_parasitics.log 2>&1 \
	  || { tail -n 20 $(SLICE_LOGS)/views_parasitics.log; echo "views: sign-off's parasitics failed"; exit 1; }

$(eval $(call settings_rule,slice_views_lib,flow/slice/views.tcl $(SLICE_COMMON)))
$(SLICE_VIEW_LIBS): $(SLICE_VIEWS_DIR)/mla_slice_%.lib: $(call content,$(SLICE_VIEWS_SOURCE) flow/slice/views.tcl flow/common/views.tcl \
  $(SLICE_COMMON) $(SLICE_SDC) $(SLICE_MODEL_SDC) $(SLICE_VIEWS_SPEF)) $(call settings,slice_views_lib)
	@mkdir -p $(SLICE_VIEWS_DIR)
	$(call slice_openroad,flow/slice/views.tcl,$(SLICE_LOGS)/views_$*.log,SLICE_VIEW=$*)

# Back-end settings
# Each SRAM is clocked from the deepest branch of the tree that leaves its
# inputs this much hold slack before repair, so that repair adds no delay
# cells there. It covers the repair's own margin and the wire estimate's
# error against extraction.
SLICE_HOLD_MARGIN_PS ?= 10
SLICE_HOLD_SRAM_MARGIN_PS ?= 30
SLICE_ROUTE_ITERATIONS ?= 64
SLICE_FINAL_SOURCE ?= 6_2_swap.odb
SLICE_ECO_SLEW_MARGIN ?= 10
SLICE_ECO_SETUP_MARGIN_PS ?= 5
SLICE_ECO_CLOCK_SLEW_PS ?= 60
SLICE_ECO_ROUTE_ATTEMPTS ?= 5
SLICE_ECO_ROUTE_ITERATIONS ?= 24
SLICE_GDS_ALLOW_EMPTY := fakeram_.*

# Back-end stage results
SLICE_SCANNED := $(SLICE_BUILD)/3_3_scan.odb
SLICE_CTS := $(SLICE_BUILD)/4_cts.odb
SLICE_GLOBAL_ROUTED := $(SLICE_BUILD)/5_1_grt.odb
SLICE_ROUTED := $(SLICE_BUILD)/5_2_route.odb
SLICE_ECO_REPAIRED := $(SLICE_BUILD)/6_1_eco_repaired.odb
SLICE_ECO := $(SLICE_BUILD)/6_1_eco.odb
SLICE_FINAL := $(SLICE_BUILD)/6_final.odb
SLICE_GDS := $(SLICE_BUILD)/6_final.gds
slice_backend = $(call slice_openroad,$(1),$(2),SLICE_HOLD_MARGIN_PS=$(SLICE_HOLD_MARGIN_PS) \
  SLICE_HOLD_SRAM_MARGIN_PS=$(SLICE_HOLD_SRAM_MARGIN_PS) \
  SLICE_ROUTE_ITERATIONS=$(SLICE_ROUTE_ITERATIONS) SLICE_FINAL_SOURCE=$(SLICE_FINAL_SOURCE) $(3))

.PHONY: slice-eco slice-eco2 slice-swap slice-clock-report slice-scan slice-cts slice-global-route slice-route slice-final slice-gds slice-signoff

# Scan chains by location
slice-scan: $(SLICE_SCANNED)

$(eval $(call settings_rule,slice_scan,flow/slice/scan_chains.tcl flow/common/scan.tcl $(SLICE_COMMON)))
$(SLICE_SCANNED): $(call content,$(SLICE_DETAIL_PLACED) flow/slice/scan_chains.tcl \
  flow/common/scan.tcl $(SLICE_COMMON)) $(call settings,slice_scan)
	$(call slice_backend,flow/slice/scan_chains.tcl,$(SLICE_LOGS)/3_3_scan.log)

# Clock tree and repair
slice-cts: $(SLICE_CTS)

$(eval $(call settings_rule,slice_cts,flow/slice/cts.tcl $(SLICE_COMMON)))
$(SLICE_CTS): $(call content,$(SLICE_SCANNED) flow/slice/cts.tcl $(SLICE_COMMON) $(SLICE_SDC)) \
  $(call settings,slice_cts)
	$(call slice_backend,flow/slice/cts.tcl,$(SLICE_LOGS)/4_cts.log)

# Insertion delay and skew at the port registers, one report a corner
slice-clock-report: $(SLICE_REPORTS)/4_cts_clock_SS.txt $(SLICE_REPORTS)/4_cts_clock_FF.txt

$(SLICE_REPORTS)/4_cts_clock_%.txt: $(call content,$(SLICE_CTS) scripts/clock_report.py)
	$(PYTHON) scripts/clock_report.py $(SLICE_REPORTS)/4_cts_clock_arrivals_$*.rpt --output $@

# Global and detailed routing
slice-global-route: $(SLICE_GLOBAL_ROUTED)
slice-route: $(SLICE_ROUTED)

$(eval $(call settings_rule,slice_global_route,flow/slice/global_route.tcl $(SLICE_COMMON)))
$(SLICE_GLOBAL_ROUTED): $(call content,$(SLICE_CTS) flow/slice/global_route.tcl $(SLICE_COMMON) \
  $(SLICE_SDC)) $(call settings,slice_global_route)
	$(call slice_backend,flow/slice/global_route.tcl,$(SLICE_LOGS)/5_1_grt.log)

$(eval $(call settings_rule,slice_route,flow/slice/detail_route.tcl $(SLICE_COMMON)))
$(SLICE_ROUTED): $(call content,$(SLICE_GLOBAL_ROUTED) flow/slice/detail_route.tcl $(SLICE_COMMON) \
  $(SLICE_SDC)) $(call settings,slice_route)
	$(call slice_backend,flow/slice/detail_route.tcl,$(SLICE_LOGS)/5_2_route.log)

# Repair on the routed database, rerouting what the repair touched
# The stage reads the routed slice as sign-off does, filled and with final's
# net names, and sign-off's own parasitics of it, so that it repairs what
# sign-off reports. Both come from a final stage run in a folder of their own.
SLICE_ECO_SOURCE_DIR := $(SLICE_BUILD)/eco_source
SLICE_ECO_SOURCE := $(SLICE_ECO_SOURCE_DIR)/6_final.odb
SLICE_ECO_SIGNOFF := $(SLICE_ECO_SOURCE_DIR)/signoff
SLICE_ECO_PARASITICS := $(SLICE_ECO_SIGNOFF)/parasitics

slice-eco: $(SLICE_ECO)

# The source's own final stage takes its input and folder from the rule, so
# the final stage's source is left out of its settings.
$(eval $(call settings_rule,slice_eco_source,flow/slice/final.tcl $(SLICE_COMMON),SLICE_FINAL_SOURCE SLICE_BUILD))
$(SLICE_ECO_SOURCE): $(call content,$(SLICE_ROUTED) flow/slice/final.tcl $(SLICE_COMMON)) \
  $(call settings,slice_eco_source)
	@mkdir -p $(@D)
	$(call slice_backend,flow/slice/final.tcl,$(SLICE_LOGS)/6_1_eco_source.log,\
	  SLICE_BUILD=$(@D) SLICE_FINAL_SOURCE=../$(notdir $(SLICE_ROUTED)))

# Sign-off writes one SPEF a corner, and the slow corner's stands for the set.
$(SLICE_ECO_PARASITICS)/SS.spef: $(call content,$(SLICE_ECO_SOURCE) signoff/slice.toml)
	$(SIGNOFF) run signoff/slice.toml --only parasitics -D build=$(SLICE_ECO_SOURCE_DIR) \
	  -j $(SLICE_THREADS) --out $(SLICE_ECO_SIGNOFF) > $(SLICE_LOGS)/6_1_eco_parasitics.log 2>&1 \
	  || { tail -n 20 $(SLICE_LOGS)/6_1_eco_parasitics.log; echo "eco: sign-off's parasitics failed"; exit 1; }

$(eval $(call settings_rule,slice_eco,flow/slice/eco.tcl flow/common/eco.tcl $(SLICE_COMMON)))
$(SLICE_ECO_REPAIRED): $(call content,$(SLICE_ECO_SOURCE) $(SLICE_ECO_PARASITICS)/SS.spef flow/slice/eco.tcl \
  flow/common/eco.tcl $(SLICE_COMMON) $(SLICE_SDC)) $(call settings,slice_eco)
	rm -f $(SLICE_BUILD)/6_1_eco_retry_*.odb
	$(call slice_backend,flow/slice/eco.tcl,$(SLICE_LOGS)/6_1_eco.log,\
	  SLICE_ECO_SOURCE=$(SLICE_ECO_SOURCE) SLICE_ECO_PARASITICS=$(SLICE_ECO_PARASITICS) \
	  SLICE_ECO_REPAIRED=$@ SLICE_ECO_SLEW_MARGIN=$(SLICE_ECO_SLEW_MARGIN) \
	  SLICE_ECO_SETUP_MARGIN_PS=$(SLICE_ECO_SETUP_MARGIN_PS) SLICE_ECO_CLOCK_SLEW_PS=$(SLICE_ECO_CLOCK_SLEW_PS))

# Guides of the routed slice, for the nets that the repair left wired
SLICE_ECO_GUIDES := $(SLICE_BUILD)/6_1_eco_guides.txt

$(SLICE_ECO_GUIDES): $(call content,$(SLICE_ECO_SOURCE) flow/common/eco_guides.tcl flow/common/eco.tcl)
	$(call slice_openroad,flow/common/eco_guides.tcl,$(SLICE_LOGS)/6_1_eco_guides.log,\
	  ECO_GUIDES_SOURCE=$(SLICE_ECO_SOURCE) ECO_GUIDES=$@)

# Route what the repair touched
# A route that stops at a pin without access, or leaves violations, writes
# a database to start again from, and the next attempt runs in a new
# process. A stopped make starts again from the last such database, which
# the repair deletes when it runs.
$(eval $(call settings_rule,slice_eco_route,flow/slice/eco_route.tcl flow/common/eco.tcl $(SLICE_COMMON)))
define slice_eco_route_loop
	@input=$(2); first=1; \
	last=$$(ls $(1)/6_1_eco_retry_*.odb 2>/dev/null | sed 's/.*_retry_//; s/\.odb//' | sort -n | tail -1 || true); \
	if [ -n "$$last" ]; then input=$(1)/6_1_eco_retry_$$last.odb; first=$$((last + 1)); fi; \
	for attempt in $$(seq $$first $(SLICE_ECO_ROUTE_ATTEMPTS)); do \
	  retry=$(1)/6_1_eco_retry_$$attempt.odb; \
	  echo "eco: route attempt $$attempt from $$input"; \
	  $(call slice_backend,flow/slice/eco_route.tcl,$(SLICE_LOGS)/$(3)_route_$$attempt.log,\
	    SLICE_BUILD=$(1) SLICE_ECO_ROUTE_INPUT=$$input SLICE_ECO_RETRY=$$retry SLICE_ECO_ATTEMPT=$$attempt \
	    SLICE_ECO_ROUTE_ATTEMPTS=$(SLICE_ECO_ROUTE_ATTEMPTS) SLICE_ECO_ROUTE_ITERATIONS=$(SLICE_ECO_ROUTE_ITERATIONS) \
	    SLICE_ECO_OUTPUT=$(4)); \
	  if [ ! -f $$retry ]; then exit 0; fi; \
	  input=$$retry; \
	done; echo "eco: the route stopped $(SLICE_ECO_ROUTE_ATTEMPTS) times"; exit 1
endef

$(SLICE_ECO): $(call content,$(SLICE_ECO_REPAIRED) $(SLICE_ECO_GUIDES) flow/slice/eco_route.tcl flow/common/eco.tcl \
  flow/common/wires.tcl \
  $(SLICE_COMMON) $(SLICE_SDC)) $(call settings,slice_eco_route)
	$(call slice_eco_route_loop,$(SLICE_BUILD),$(SLICE_ECO_REPAIRED),6_1_eco,$@)

# Second round of the repair
# The first round repairs on placement estimates of the nets it changes,
# and the routed slice read 34 ps of setup and 5 ps of hold below what the
# repair had read. The second round repairs the first round's routed
# database on sign-off's parasitics of it, in a folder of its own.
SLICE_ECO2_DIR := $(SLICE_BUILD)/eco2
SLICE_ECO2_SOURCE := $(SLICE_ECO2_DIR)/source/6_final.odb
SLICE_ECO2_SIGNOFF := $(SLICE_ECO2_DIR)/source/signoff
SLICE_ECO2_REPAIRED := $(SLICE_ECO2_DIR)/6_1_eco_repaired.odb
SLICE_ECO2 := $(SLICE_ECO2_DIR)/6_1_eco.odb

slice-eco2: $(SLICE_ECO2)

$(SLICE_ECO2_SOURCE): $(call content,$(SLICE_ECO) flow/slice/final.tcl $(SLICE_COMMON)) \
  $(call settings,slice_eco_source)
	@mkdir -p $(@D) $(SLICE_ECO2_DIR)/reports
	$(call slice_backend,flow/slice/final.tcl,$(SLICE_LOGS)/6_2_eco_source.log,\
	  SLICE_BUILD=$(@D) SLICE_FINAL_SOURCE=../../$(notdir $(SLICE_ECO)))

$(SLICE_ECO2_SIGNOFF)/parasitics/SS.spef: $(call content,$(SLICE_ECO2_SOURCE) signoff/slice.toml)
	$(SIGNOFF) run signoff/slice.toml --only parasitics -D build=$(SLICE_ECO2_DIR)/source \
	  -j $(SLICE_THREADS) --out $(SLICE_ECO2_SIGNOFF) > $(SLICE_LOGS)/6_2_eco_parasitics.log 2>&1 \
	  || { tail -n 20 $(SLICE_LOGS)/6_2_eco_parasitics.log; echo "eco: sign-off's parasitics failed"; exit 1; }

$(SLICE_ECO2_REPAIRED): $(call content,$(SLICE_ECO2_SOURCE) $(SLICE_ECO2_SIGNOFF)/parasitics/SS.spef \
  flow/slice/eco.tcl flow/common/eco.tcl $(SLICE_COMMON) $(SLICE_SDC)) $(call settings,slice_eco)
	rm -f $(SLICE_ECO2_DIR)/6_1_eco_retry_*.odb
	$(call slice_backend,flow/slice/eco.tcl,$(SLICE_LOGS)/6_2_eco.log,\
	  SLICE_BUILD=$(SLICE_ECO2_DIR) SLICE_ECO_SOURCE=$(SLICE_ECO2_SOURCE) \
	  SLICE_ECO_PARASITICS=$(SLICE_ECO2_SIGNOFF)/parasitics \
	  SLICE_ECO_REPAIRED=$@ SLICE_ECO_SLEW_MARGIN=$(SLICE_ECO_SLEW_MARGIN) \
	  SLICE_ECO_SETUP_MARGIN_PS=$(SLICE_ECO_SETUP_MARGIN_PS) SLICE_ECO_CLOCK_SLEW_PS=$(SLICE_ECO_CLOCK_SLEW_PS))

$(SLICE_ECO2_DIR)/6_1_eco_guides.txt: $(call content,$(SLICE_ECO2_SOURCE) flow/common/eco_guides.tcl flow/common/eco.tcl)
	$(call slice_openroad,flow/common/eco_guides.tcl,$(SLICE_LOGS)/6_2_eco_guides.log,\
	  ECO_GUIDES_SOURCE=$(SLICE_ECO2_SOURCE) ECO_GUIDES=$@)

$(SLICE_ECO2): $(call content,$(SLICE_ECO2_REPAIRED) $(SLICE_ECO2_DIR)/6_1_eco_guides.txt flow/slice/eco_route.tcl \
  flow/common/eco.tcl flow/common/wires.tcl $(SLICE_COMMON) $(SLICE_SDC)) $(call settings,slice_eco_route)
	$(call slice_eco_route_loop,$(SLICE_ECO2_DIR),$(SLICE_ECO2_REPAIRED),6_2_eco,$@)

# Threshold voltage swap on sign-off's parasitics of the repaired slice
# The second round's source and parasitics serve it. A swap keeps every
# wire, so the stage needs no route, and the final stage fills nothing new.
SLICE_SWAP := $(SLICE_BUILD)/6_2_swap.odb
SLICE_SWAP_SETUP_MARGIN_PS ?= 5
SLICE_SWAP_HOLD_MARGIN_PS ?= 5
SLICE_SWAP_ROUNDS ?= 8

slice-swap: $(SLICE_SWAP)

$(eval $(call settings_rule,slice_swap,flow/slice/vt_swap.tcl flow/common/vt_swap.tcl $(SLICE_COMMON)))
$(SLICE_SWAP): $(call content,$(SLICE_ECO2_SOURCE) $(SLICE_ECO2_SIGNOFF)/parasitics/SS.spef \
  flow/slice/vt_swap.tcl flow/common/vt_swap.tcl flow/common/eco.tcl $(SLICE_COMMON) $(SLICE_SDC)) \
  $(call settings,slice_swap)
	$(call slice_backend,flow/slice/vt_swap.tcl,$(SLICE_LOGS)/6_2_swap.log,\
	  SLICE_SWAP_SOURCE=$(SLICE_ECO2_SOURCE) SLICE_SWAP_PARASITICS=$(SLICE_ECO2_SIGNOFF)/parasitics \
	  SLICE_SWAP_OUTPUT=$@ SLICE_SWAP_SETUP_MARGIN_PS=$(SLICE_SWAP_SETUP_MARGIN_PS) \
	  SLICE_SWAP_HOLD_MARGIN_PS=$(SLICE_SWAP_HOLD_MARGIN_PS) SLICE_SWAP_ROUNDS=$(SLICE_SWAP_ROUNDS) \
	  SLICE_MAX_SLVT_PCT=$(SLICE_MAX_SLVT_PCT))

# Fill and final database
slice-final: $(SLICE_FINAL)

$(eval $(call settings_rule,slice_final,flow/slice/final.tcl $(SLICE_COMMON)))
$(SLICE_FINAL): $(call content,$(SLICE_BUILD)/$(SLICE_FINAL_SOURCE) flow/slice/final.tcl \
  $(SLICE_COMMON) $(SLICE_SDC)) $(call settings,slice_final)
	$(call slice_backend,flow/slice/final.tcl,$(SLICE_LOGS)/6_final.log)

# GDS from the final DEF and the kit's cell layouts
# The kit's SRAMs have no layout, so their cells stay empty.
slice-gds: $(SLICE_GDS)

$(SLICE_GDS): $(call content,$(SLICE_FINAL) flow/common/gds.mk flow/common/covered_wires.py flow/common/add_wires.py)
	$(call stream_gds,$(SLICE_BUILD),$(SLICE_TOP),$(SLICE_BUILD)/6_final.def,,$(SLICE_GDS_ALLOW_EMPTY),$@)
	$(call add_covered_wires,$(SLICE_FINAL),$@,$(SLICE_TOP),$(SLICE_LOGS)/gds_wires.log)

# The GDS beside the views, for the tile's merge and its sign-off
slice-views: $(SLICE_VIEWS_DIR)/mla_slice.gds

$(SLICE_VIEWS_DIR)/mla_slice.gds: $(call content,$(SLICE_GDS))
	@mkdir -p $(@D)
	cp $(SLICE_GDS) $@

# Whole sign-off
slice-signoff: $(SLICE_GDS)
	$(SIGNOFF) run signoff/slice.toml -j $(SLICE_THREADS) --out build/signoff/slice
