# ----------------------------------------------------------------------
# bench_two_state.mk    RTL bench from Poppy's random two-state starts
# ----------------------------------------------------------------------

# The workload run from random two-state starts 1 to 32 of the design, four
# at a time. Start 3 is the one that R10 first saw fail. A start passes only
# when the simulator ends with 0 and the log's last line is BENCH PASS.
BENCH_TWO_STATE_DIR    := build/bench/two_state
BENCH_TWO_STATE_STARTS := $(shell seq 1 32)

.PHONY: bench-two-state

bench-two-state:
	@rm -rf $(BENCH_TWO_STATE_DIR)
	@mkdir -p $(BENCH_TWO_STATE_DIR)
	@for start in $(BENCH_TWO_STATE_STARTS); do echo $$start; done | \
	  xargs -P 4 -I START sh -c 'timeout 900 $(SIM) sim -DFUNCTIONAL --threads 1 --build-threads 1 --seed 1 \
	    --two-state=random:START --two-state-scope nsb_tb.dut --top nsb_tb \
	    $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) \
	    +test=workload +seed=1 +period_ns=$(BENCH_PERIOD) > $(BENCH_TWO_STATE_DIR)/start_START.log 2>&1; \
	    echo $$? > $(BENCH_TWO_STATE_DIR)/start_START.status'
	@failed=0; \
	for start in $(BENCH_TWO_STATE_STARTS); do \
	  log=$(BENCH_TWO_STATE_DIR)/start_$$start.log; \
	  status=$$(cat $(BENCH_TWO_STATE_DIR)/start_$$start.status 2>/dev/null); \
	  last=$$(grep -v '^- ' $$log 2>/dev/null | tail -1); \
	  if [ "$$status" = "0" ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "start $$start: BENCH PASS"; \
	  else \
	    echo "start $$start: FAIL (exit $${status:-none}, last line: $$last)"; \
	    grep -m 3 -E 'BENCH FAIL|ERROR' $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "bench-two-state: $$failed of $(words $(BENCH_TWO_STATE_STARTS)) starts failed"; \
	test $$failed -eq 0
