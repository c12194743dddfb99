# GDS streaming for make

KLAYOUT ?= klayout
ASAP7_GDS := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ASAP7_STREAM_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x128.lef $(ASAP7_DIR)/lef/fakeram_256x64.lef

# Stream a final DEF with the kit's cell layouts and more
# $(call stream_gds,BUILD,TOP,DEF,EXTRA_LEFS EXTRA_GDS,ALLOW_EMPTY,OUT)
# The technology file names its LEFs relative to the DEF's folder, since
# KLayout looks for them there and drops every via with only a warning
# where it does not find them.
define stream_gds
	@mkdir -p $(1)/gds
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(ASAP7_DIR)/KLayout/asap7.lyt --output $(1)/gds/klayout.lyt \
	  --lef-files $(ASAP7_STREAM_LEFS) $(filter %.lef,$(4)) --reference-dir $(dir $(3))
	GDS_ALLOW_EMPTY='$(5)' $(KLAYOUT) -zz -rd design_name=$(2) -rd in_def=$(3) \
	  -rd in_files="$(ASAP7_GDS) $(filter %.gds,$(4))" -rd seal_file="" -rd out_file=$(basename $(6)).part.gds \
	  -rd tech_file=$(1)/gds/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(1)/logs/gds.log; echo "gds: streaming $(2) failed, log in $(1)/logs/gds.log"; exit 1; }
	mv $(basename $(6)).part.gds $(6)
	@echo "gds: wrote $(6)"
endef
