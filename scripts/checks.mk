# Own checks that sign-off does not make

CHECKS_BUILD := build/checks
BENCH_WORKLOAD_LOG ?= build/tb/test=workload.log

.PHONY: check-rms check-bad-inputs

# Hold the RMS loop latency to 24 cycles
check-rms:
	@test -f '$(BENCH_WORKLOAD_LOG)' || { echo "check-rms: FAIL, missing $(BENCH_WORKLOAD_LOG)"; exit 1; }
	$(PYTHON) scripts/rms_latency.py '$(BENCH_WORKLOAD_LOG)'

# Expect each bad input to fail its check
check-bad-inputs:
	@for log in tests/cases/rms_*/bench.log; do \
	  if $(PYTHON) scripts/rms_latency.py $$log; then echo "check-bad-inputs: $$log passed, FAIL"; exit 1; fi; \
	done; echo "check-bad-inputs: every bad input failed, PASS"
