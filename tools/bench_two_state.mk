# ----------------------------------------------------------------------
# bench_two_state.mk    RTL bench in Poppy's two-state trial
# ----------------------------------------------------------------------

# The workload run from random two-state start 3. It fails, and stands in
# tb/pending: the core's synchronized reset starts at 0, and Poppy's
# two-state trial gives its registers no falling edge to reset on.
BENCH_TWO_STATE_LOG := build/bench/two_state_workload.log

.PHONY: bench-two-state

bench-two-state:
	@mkdir -p build/bench
	timeout 900 $(SIM) sim -DFUNCTIONAL --threads 1 --build-threads 4 --seed 1 \
	  --two-state=random:3 --two-state-scope nsb_tb.dut --top nsb_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) \
	  +test=workload +seed=1 +period_ns=$(BENCH_PERIOD) > $(BENCH_TWO_STATE_LOG) 2>&1; \
	status=$$?; \
	grep -m 5 -E 'BENCH FAIL|BENCH PASS' $(BENCH_TWO_STATE_LOG); \
	last=$$(grep -v '^- ' $(BENCH_TWO_STATE_LOG) | tail -1); \
	test $$status -eq 0 && test "$$last" = "BENCH PASS"
