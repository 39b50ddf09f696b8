# PILOT LOOP LATENCY
# Every run of the bench at both grades' clk_core periods, with a probe bound into the block that
# times each pilot set from its last pilot at bin_ to the new increment and fails a set that takes
# more than 30 cycles.
PILOT_LOOP_DIR   ?= $(CHECKS_DIR)/pilot_loop
PILOT_LOOP_PROBE ?= tests/pilot_loop/pilot_loop_probe.sv
BENCH_DESIGNS    ?= design.json design_1g2.json
PILOT_LOOP_RUNS   = $(shell python3 tests/pilot_loop/runs.py $(BENCH_DESIGNS))

.PHONY: bench-pilot-loop
bench-pilot-loop:
	@rm -rf $(PILOT_LOOP_DIR) && mkdir -p $(PILOT_LOOP_DIR)
	@test -n "$(PILOT_LOOP_RUNS)" || { echo "FAIL pilot loop: no bench runs in $(BENCH_DESIGNS)"; exit 1; }
	@failed=0; \
	for run in $(PILOT_LOOP_RUNS); do \
	  log=$(PILOT_LOOP_DIR)/$$(echo $$run | tr -d '+' | tr '=,' '_.').log; \
	  $(BENCH_SIMULATE) $(BENCH_FILES) $(PILOT_LOOP_PROBE) $$(echo $$run | tr ',' ' ') > $$log 2>&1; \
	  $(call bench_verdict,$$log,$$run) || failed=1; \
	  grep -h '^pilot loop:\|^FIGURE pilot_loop_cycles' $$log; \
	done; \
	largest=$$(cat $(PILOT_LOOP_DIR)/*.log | awk '/^FIGURE pilot_loop_cycles/ { if ($$3 > n) n = $$3 } END { print n + 0 }'); \
	if [ "$$largest" -eq 0 ]; then echo "FAIL pilot loop: no run timed a pilot correction"; failed=1; fi; \
	for period in $$(ls $(PILOT_LOOP_DIR) | sed -n 's/.*period_ns_\(.*\)\.log$$/\1/p' | sort -u); do \
	  echo "pilot loop at clk_core $$period ns: largest $$(cat $(PILOT_LOOP_DIR)/*period_ns_$$period.log | \
	    awk '/^FIGURE pilot_loop_cycles/ { if ($$3 > n) n = $$3 } END { print n + 0 }') cycles"; \
	done; \
	echo "pilot loop: largest $$largest cycles over all runs, bound 30"; \
	test $$failed -eq 0
