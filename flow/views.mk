# Hand-off views

ifndef ASAP7_DIR
include flow/common/platform.mk
endif

VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 4
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_LEVELS := slice tile tile_rev2
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift

# Extraction rules and the mode of the timing models
VIEWS_RCX_RULES := $(ASAP7_DIR)/rcx_patterns.rules
VIEWS_MODEL_MODE := func

# Final databases, with the GDS and netlist of the same stage
# The defaults are the flow's own results. Each can be given on the command
# line to write the views of another run.
VIEWS_SLICE_DB ?= $(SLICE_FINAL)
VIEWS_SLICE_GDS ?= $(SLICE_GDS)
VIEWS_SLICE_NETLIST ?= $(dir $(VIEWS_SLICE_DB))6_final.v
VIEWS_TILE_DB ?= $(TILE_BUILD)/base/6_final.odb
VIEWS_TILE_GDS ?= $(TILE_BUILD)/base/6_final.gds
VIEWS_TILE_NETLIST ?= $(dir $(VIEWS_TILE_DB))6_final.v
VIEWS_TILE_REV2_DB ?= $(TILE_REV2_OUT)/6_final.odb
VIEWS_TILE_REV2_GDS ?= $(TILE_REV2_OUT)/6_final.gds
VIEWS_TILE_REV2_NETLIST ?= $(dir $(VIEWS_TILE_REV2_DB))6_final.v

# The slice's own abstract and timing models
# The tile is laid out and timed on these, so they are handed off as they are.
VIEWS_SLICE_ABSTRACTS ?= $(SLICE_VIEWS_DIR)

# Each level's top, database, constraints by mode and pin plan
VIEWS_TOP_slice := mla_slice
VIEWS_TOP_tile := mla_tile
VIEWS_TOP_tile_rev2 := mla_tile
VIEWS_DB_slice = $(VIEWS_SLICE_DB)
VIEWS_DB_tile = $(VIEWS_TILE_DB)
VIEWS_DB_tile_rev2 = $(VIEWS_TILE_REV2_DB)
VIEWS_GDS_slice = $(VIEWS_SLICE_GDS)
VIEWS_GDS_tile = $(VIEWS_TILE_GDS)
VIEWS_GDS_tile_rev2 = $(VIEWS_TILE_REV2_GDS)
VIEWS_NETLIST_slice = $(VIEWS_SLICE_NETLIST)
VIEWS_NETLIST_tile = $(VIEWS_TILE_NETLIST)
VIEWS_NETLIST_tile_rev2 = $(VIEWS_TILE_REV2_NETLIST)
VIEWS_SDC_slice_func := constraints/slice_func.sdc constraints/slice.sdc
VIEWS_SDC_slice_shift := constraints/slice_shift.sdc constraints/slice.sdc
VIEWS_SDC_tile_func := constraints/tile_func.sdc constraints/tile.sdc
VIEWS_SDC_tile_shift := constraints/tile_shift.sdc constraints/tile.sdc
VIEWS_SDC_tile_rev2_func := constraints/tile_func.sdc constraints/tile_rev2.sdc constraints/tile.sdc
VIEWS_SDC_tile_rev2_shift := constraints/tile_shift.sdc constraints/tile_rev2.sdc constraints/tile.sdc
# The slice's ports all lie on its north edge, which faces the spine. On the
# tile's north edge bit 0 of every bus is westmost, and the weight,
# activation and latent buses follow from west to east. The revision swaps
# the last two.
VIEWS_PINS_slice := --edges north
VIEWS_PINS_tile := --bit0-first north --order north=wgt_,act_,lat_
VIEWS_PINS_tile_rev2 := --bit0-first north --order north=wgt_,lat_,act_
# The tile is timed on the slice's models as they are handed off.
VIEWS_MACRO_LIBS_slice :=
VIEWS_MACRO_LIBS_tile = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/slice/mla_slice_$(corner).lib)
VIEWS_MACRO_LIBS_tile_rev2 = $(VIEWS_MACRO_LIBS_tile)

# Every view of a level
views_files = $(addprefix $(VIEWS_DIR)/$(1)/,$(VIEWS_TOP_$(1)).gds $(VIEWS_TOP_$(1)).v $(VIEWS_TOP_$(1)).lef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP_$(1))_$(corner).lib $(corner).spef) \
  $(addsuffix .sdc,$(VIEWS_MODES)) pin_order.csv)

# Kit Liberty unzipped for the views
VIEWS_LIBRARY_CACHE = $(call asap7_liberty_cache,$(VIEWS_DIR))
$(eval $(call asap7_unzip_rule,$(VIEWS_DIR)))

# OpenROAD sessions with their log, one database each
# $(call views_openroad,LEVEL,KIND,LOG,MORE_ENVIRONMENT)
VIEWS_COMMON := flow/views.tcl flow/common/views.tcl flow/common/platform.tcl flow/common/checks.tcl
$(eval $(call settings_rule,views,$(VIEWS_COMMON)))
views_openroad = @mkdir -p $(VIEWS_LOGS) $(VIEWS_DIR)/$(1); start=$$(date +%s); \
  echo "views: $(basename $(3)) started, log in $(VIEWS_LOGS)/$(3)"; \
  TMPDIR=/tmp LIBRARY_CACHE=$(VIEWS_DIR)/lib FLOW_HOME=$(FLOW_HOME) VIEWS_KIND=$(2) VIEWS_TOP=$(VIEWS_TOP_$(1)) \
  VIEWS_SOURCE=$(VIEWS_DB_$(1)) VIEWS_OUT=$(VIEWS_DIR)/$(1) VIEWS_WORK=$(VIEWS_DIR)/work/$(1) \
  VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_MACRO_LIBS="$(VIEWS_MACRO_LIBS_$(1))" VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) \
  VIEWS_MODEL_MODE=$(VIEWS_MODEL_MODE) $(4) \
  $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit flow/views.tcl > $(VIEWS_LOGS)/$(3) 2>&1 \
  || { tail -n 40 $(VIEWS_LOGS)/$(3); echo "views: $(basename $(3)) failed, log in $(VIEWS_LOGS)/$(3)"; exit 1; }; \
  echo "views: $(basename $(3)) done in $$(( $$(date +%s) - start )) s"

# Copy a file of the final stage
# A copy, not a link, so that the views stay as handed off when the stage runs again.
views_copy = @mkdir -p $(@D); start=$$(date +%s); cp $(1) $@.part; mv $@.part $@; \
  echo "views: copied $(1) to $@ in $$(( $$(date +%s) - start )) s"

.PHONY: $(addprefix views-,$(subst _,-,$(VIEWS_LEVELS)))

# Views one at a time
# Each tile session holds the whole routed database, so make -j runs them in turn.
.NOTPARALLEL: views $(addprefix views-,$(subst _,-,$(VIEWS_LEVELS)))

# Views of every level
# GDS and netlist are the final stage's. Parasitics, constraints and pin
# order are read from its database.
define views_level
views-$(subst _,-,$(1)): $(call views_files,$(1))

$(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1)).gds: $(call content,$(VIEWS_GDS_$(1)))
	$$(call views_copy,$(VIEWS_GDS_$(1)))

$(VIEWS_DIR)/$(1)/$(VIEWS_TOP_$(1)).v: $(call content,$(VIEWS_DB_$(1)))
	$$(call views_copy,$(VIEWS_NETLIST_$(1)))

$(addprefix $(VIEWS_DIR)/$(1)/,$(addsuffix .spef,$(VIEWS_CORNERS))) &: $(call content,$(VIEWS_DB_$(1)) $(VIEWS_COMMON)) \
  $(call settings,views)
	$$(call views_openroad,$(1),spef,$(1)_spef.log)

$(VIEWS_DIR)/$(1)/pin_order.csv: $(call content,$(VIEWS_DB_$(1)) scripts/pin_order.py)
	@mkdir -p $(VIEWS_LOGS) $$(@D)
	@echo "views: $(1) pin order"
	$(OPENROAD) -no_splash -exit -python scripts/pin_order.py --db $(VIEWS_DB_$(1)) --out $$@ $(VIEWS_PINS_$(1)) \
	  2>&1 | tee $(VIEWS_LOGS)/$(1)_pin_order.log
endef

# Constraints of one mode, written after its files are read in order
# The files measure the port budgets on the layout as they are read, by
# sign-off's helper, so a plain concatenation would not stand on its own.
define views_mode
$(VIEWS_DIR)/$(1)/$(2).sdc: $(call content,$(VIEWS_DB_$(1)) $(VIEWS_COMMON) $(VIEWS_SDC_$(1)_$(2))) \
  $(addprefix $(VIEWS_DIR)/$(1)/,$(addsuffix .spef,$(VIEWS_CORNERS))) $(VIEWS_MACRO_LIBS_$(1)) $(VIEWS_LIBRARY_CACHE) \
  $(call settings,views)
	$$(call views_openroad,$(1),sdc,$(1)_$(2)_sdc.log,VIEWS_MODE=$(2) VIEWS_SDC="$(VIEWS_SDC_$(1)_$(2))")
endef

# Abstract and timing models of a tile level
# Each corner's model is written in a session of its own.
define views_tile
$(VIEWS_DIR)/$(1)/mla_tile.lef: $(call content,$(VIEWS_DB_$(1)) $(VIEWS_COMMON)) $(call settings,views)
	$$(call views_openroad,$(1),lef,$(1)_lef.log)

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/mla_tile_$(corner).lib): \
  $(VIEWS_DIR)/$(1)/mla_tile_%.lib: $(VIEWS_DIR)/$(1)/%.spef $(VIEWS_DIR)/$(1)/$(VIEWS_MODEL_MODE).sdc \
  $(VIEWS_DIR)/slice/mla_slice_%.lib $(call content,$(VIEWS_DB_$(1)) $(VIEWS_COMMON)) $(VIEWS_LIBRARY_CACHE) \
  $(call settings,views)
	$$(call views_openroad,$(1),$$*,$(1)_$$*.log)
endef

$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(level))))
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(eval $(call views_mode,$(level),$(mode)))))
$(foreach level,tile tile_rev2,$(eval $(call views_tile,$(level))))

# The slice's abstract and models
$(VIEWS_DIR)/slice/mla_slice.lef: $(call content,$(VIEWS_SLICE_ABSTRACTS)/mla_slice.lef)
	$(call views_copy,$(VIEWS_SLICE_ABSTRACTS)/mla_slice.lef)

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/slice/mla_slice_$(corner).lib): \
  $(VIEWS_DIR)/slice/mla_slice_%.lib: $(call content,$(VIEWS_SLICE_ABSTRACTS)/mla_slice_%.lib)
	$(call views_copy,$(VIEWS_SLICE_ABSTRACTS)/mla_slice_$*.lib)
