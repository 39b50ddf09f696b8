# RESETS FROM A RANDOM START STATE
# reset_idle starts with each reset alone from the start state, and the other two runs start with all
# three together.
RANDOM_RESET_RUNS   ?= reset_idle reset_traffic reset_phases
RANDOM_RESET_STARTS ?= 1 2 3
RANDOM_RESET_DIR    ?= $(CHECKS_DIR)/random_resets

.PHONY: bench-random-resets
bench-random-resets:
	@rm -rf $(RANDOM_RESET_DIR) && mkdir -p $(RANDOM_RESET_DIR)
	@failed=0; \
	for run in $(RANDOM_RESET_RUNS); do \
	  for start in $(RANDOM_RESET_STARTS); do \
	    log=$(RANDOM_RESET_DIR)/$$run.$$start.log; \
	    $(BENCH_SIMULATE) $(call RANDOM_START,$$start) $(BENCH_FILES) +test=$$run +seed=1 > $$log 2>&1; \
	    $(call bench_verdict,$$log,$$run from random start $$start) || failed=1; \
	  done; \
	done; \
	test $$failed -eq 0
