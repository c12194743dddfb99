# Own checks that sign-off does not make

CHECKS_BUILD := build/checks
BENCH_WORKLOAD_LOG ?= build/tb/test=workload.log

.PHONY: check-rms check-bad-inputs check-floorplan-cases check-pin-order-bad-input

# Hold the RMS loop latency to 24 cycles
check-rms:
	@test -f '$(BENCH_WORKLOAD_LOG)' || { echo "check-rms: FAIL, missing $(BENCH_WORKLOAD_LOG)"; exit 1; }
	$(PYTHON) scripts/rms_latency.py '$(BENCH_WORKLOAD_LOG)'

# Expect each bad input to fail its check
check-bad-inputs: check-floorplan-cases
	@for log in tests/cases/rms_*/bench.log; do \
	  if $(PYTHON) scripts/rms_latency.py $$log; then echo "check-bad-inputs: $$log passed, FAIL"; exit 1; fi; \
	done; echo "check-bad-inputs: every bad input failed, PASS"

# Judge the tile floorplan cases
# The good tile must pass, and each bad one must fail on its listed items alone.
TILE_CASES := tests/cases/tile_floorplan
TILE_CASE_FACTS := $(CHECKS_BUILD)/tile_floorplan
TILE_CASE_SETTINGS := --setting top_layer=M7 --setting north_pin_pitch=0.96

check-floorplan-cases:
	@echo "check-floorplan-cases: writing the tile cases"
	$(PYTHON) $(TILE_CASES)/make_facts.py $(TILE_CASE_FACTS)
	@echo "check-floorplan-cases: good tile"
	$(PYTHON) scripts/check_floorplan.py --level tile --facts $(TILE_CASE_FACTS)/good.json --no-pending \
	  $(TILE_CASE_SETTINGS) --setting aspect=2.0
	@echo "check-floorplan-cases: tile of 1.8:1"
	$(PYTHON) scripts/check_floorplan.py --level tile --facts $(TILE_CASE_FACTS)/bad_aspect.json \
	  $(TILE_CASE_SETTINGS) --setting aspect=1.8 --expect-failures $(TILE_CASES)/bad_aspect.txt
	@echo "check-floorplan-cases: unnamed non-scan flop"
	$(PYTHON) scripts/check_floorplan.py --level tile --facts $(TILE_CASE_FACTS)/unnamed_flop.json \
	  $(TILE_CASE_SETTINGS) --expect-failures $(TILE_CASES)/unnamed_flop.txt
	@echo "check-floorplan-cases: scan input into a data pin"
	$(PYTHON) scripts/check_floorplan.py --level tile --facts $(TILE_CASE_FACTS)/scan_input_data.json \
	  $(TILE_CASE_SETTINGS) --expect-failures $(TILE_CASES)/scan_input_data.txt
	@echo "check-floorplan-cases: split north buses"
	$(PYTHON) scripts/check_floorplan.py --level tile --facts $(TILE_CASE_FACTS)/split_buses.json \
	  $(TILE_CASE_SETTINGS) --expect-failures $(TILE_CASES)/split_buses.txt
	@echo "check-floorplan-cases: base pin order judged as the revision"
	$(PYTHON) scripts/check_floorplan.py --level tile --variant rev2 --facts $(TILE_CASE_FACTS)/good.json \
	  $(TILE_CASE_SETTINGS) --expect-failures $(TILE_CASES)/rev2_order.txt
	@echo "check-floorplan-cases: every tile case judged as expected, PASS"

# Show the pin order check failing on a bad DEF
PIN_ORDER_CASE := tests/cases/pin_order_bad

check-pin-order-bad-input:
	@echo "check-pin-order-bad-input: writing the bad DEF"
	$(PYTHON) $(PIN_ORDER_CASE)/make_def.py $(CHECKS_BUILD)/pin_order_bad/pins.def
	@echo "check-pin-order-bad-input: judging it"
	$(OPENROAD) -no_splash -exit -python scripts/pin_order.py --def $(CHECKS_BUILD)/pin_order_bad/pins.def \
	  --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef --out $(CHECKS_BUILD)/pin_order_bad/pin_order.csv \
	  --edges north,south,west --bit0-first north --order north=wgt_,act_ \
	  --expect-failures $(PIN_ORDER_CASE)/expected.txt
	@echo "check-pin-order-bad-input: every fault caught, PASS"
