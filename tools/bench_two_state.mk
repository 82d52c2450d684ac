# ----------------------------------------------------------------------
# bench_two_state.mk    RTL bench from Poppy's random two-state starts
# ----------------------------------------------------------------------

# Every bench run from random two-state starts 1 to 32 of the design, four
# at a time, with the arguments of its Verilator run. Start 3 of the
# workload run is the one that R10 first saw fail. A run passes only when
# the simulator ends with 0 and the log's last line is BENCH PASS.
BENCH_TWO_STATE_DIR    := build/bench/two_state
BENCH_TWO_STATE_RUNS   ?= $(BENCH_RUNS)
BENCH_TWO_STATE_STARTS ?= $(shell seq 1 32)
BENCH_TWO_STATE_JOBS   ?= 4

# One status file a run and start, named RUN.sSTART.status
BENCH_TWO_STATE_CASES := $(foreach run,$(BENCH_TWO_STATE_RUNS),$(foreach start,$(BENCH_TWO_STATE_STARTS),$(run).s$(start)))

.PHONY: bench-two-state

bench-two-state:
	@test -n "$(strip $(BENCH_TWO_STATE_CASES))" || { echo "bench-two-state: no run or start given"; exit 1; }
	@rm -rf $(BENCH_TWO_STATE_DIR)
	@mkdir -p $(BENCH_TWO_STATE_DIR)
	@$(MAKE) --no-print-directory -j $(BENCH_TWO_STATE_JOBS) \
	  $(addprefix $(BENCH_TWO_STATE_DIR)/,$(addsuffix .status,$(BENCH_TWO_STATE_CASES)))
	@failed=0; \
	for case in $(BENCH_TWO_STATE_CASES); do \
	  log=$(BENCH_TWO_STATE_DIR)/$$case.log; \
	  status=$$(cat $(BENCH_TWO_STATE_DIR)/$$case.status 2>/dev/null); \
	  last=$$(grep -v '^- ' $$log 2>/dev/null | tail -1); \
	  if [ "$$status" = "0" ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "$$case: BENCH PASS"; \
	  else \
	    echo "$$case: FAIL (exit $${status:-none}, last line: $$last)"; \
	    grep -m 3 -E 'BENCH FAIL|ERROR' $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "bench-two-state: $$failed of $(words $(BENCH_TWO_STATE_CASES)) runs failed"; \
	test $$failed -eq 0

# The simulator's exit status is kept, so the recipe itself always succeeds
$(BENCH_TWO_STATE_DIR)/%.status:
	@timeout 900 $(SIM) sim -DFUNCTIONAL --threads 1 --build-threads 1 --seed 1 \
	  --two-state=random:$(patsubst .s%,%,$(suffix $*)) --two-state-scope nsb_tb.dut --top nsb_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) \
	  +test=$(basename $*) +seed=1 $(BENCH_ARGS_$(basename $*)) +period_ns=$(BENCH_PERIOD) \
	  > $(@:.status=.log) 2>&1; \
	echo $$? > $@
