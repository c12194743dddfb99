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

# Add the wires of nets with covered ends to a streamed GDS
# $(call add_covered_wires,ODB,GDS,TOP,LOG)
# The GDS is written again in place, and deleted when a step fails.
define add_covered_wires
	$(OPENROAD) -python flow/common/covered_wires.py $(1) $(basename $(2)).covered.txt > $(4) 2>&1 \
	  || { rm -f $(2); tail -n 20 $(4); echo "gds: listing covered wires failed, log in $(4)"; exit 1; }
	$(KLAYOUT) -zz -rd in_gds=$(2) -rd out_gds=$(basename $(2)).wires.gds -rd top=$(3) \
	  -rd wires=$(basename $(2)).covered.txt -rd technology=$(ASAP7_DIR)/KLayout/asap7.lyt \
	  -r flow/common/add_wires.py >> $(4) 2>&1 \
	  || { rm -f $(2); tail -n 20 $(4); echo "gds: adding covered wires failed, log in $(4)"; exit 1; }
	mv $(basename $(2)).wires.gds $(2)
	@grep '^gds:' $(4)
endef
