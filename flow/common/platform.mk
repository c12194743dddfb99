# ASAP7 platform for make

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM

# Zipped Liberty of every corner and threshold voltage
ASAP7_ZIPPED_STEMS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,\
  asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120 \
  asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122 \
  asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120 \
  asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120))

# Unzipped copies for one build folder: $(call asap7_liberty_cache,FOLDER)
asap7_liberty_cache = $(addprefix $(1)/lib/,$(addsuffix .lib,$(ASAP7_ZIPPED_STEMS)))

# Unzip rule for one build folder: $(eval $(call asap7_unzip_rule,FOLDER))
# The copies are kept as secondary files. Make took them for intermediate
# ones and deleted them as it ended, so that a later make's stages after
# synthesis found no Liberty.
define asap7_unzip_rule
.SECONDARY: $(call asap7_liberty_cache,$(1))
$(1)/lib/%.lib: $(ASAP7_LIB_DIR)/%.lib.gz
	@mkdir -p $$(@D)
	gunzip -c $$< > $$@.part
	mv $$@.part $$@
endef

# Tools
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
# KLayout's Python, for pictures
PYTHON_EXE ?= python3
