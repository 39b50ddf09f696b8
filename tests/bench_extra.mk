# BENCH RUNS BEYOND THE TWELVE
# loop_off and reset_write at both grades' clk_core periods. Both must also fail with their fault's
# message on the RTL before the mends: release 3.1's function with revision 0x05, read from the
# commit that brought release 3.1's patches into rtl/, so that ID matches the bench.
BENCH_EXTRA_DIR      ?= $(CHECKS_DIR)/bench_extra
BENCH_EXTRA_RUNS     ?= loop_off reset_write
BENCH_EXTRA_PERIODS  ?= 1.0 0.833
BENCH_EXTRA_BASE_REVISION ?= d203836
BENCH_EXTRA_FAULT_loop_off    := loop off before the correction landed
BENCH_EXTRA_FAULT_reset_write := was performed twice

.PHONY: bench-extra bench-extra-base

bench-extra: $(BENCH_COPY)
	@rm -rf $(BENCH_EXTRA_DIR)/runs && mkdir -p $(BENCH_EXTRA_DIR)/runs
	@failed=0; \
	for run in $(BENCH_EXTRA_RUNS); do \
	  for period in $(BENCH_EXTRA_PERIODS); do \
	    log=$(BENCH_EXTRA_DIR)/runs/$$run.$$period.log; \
	    $(BENCH_SIMULATE) $(BENCH_FILES) +test=$$run +seed=1 +period_ns=$$period > $$log 2>&1; \
	    $(call bench_verdict,$$log,$$run at clk_core $$period ns) || failed=1; \
	  done; \
	done; \
	test $$failed -eq 0

bench-extra-base: $(BENCH_COPY)
	@rm -rf $(BENCH_EXTRA_DIR)/base && mkdir -p $(BENCH_EXTRA_DIR)/base
	@git archive $(BENCH_EXTRA_BASE_REVISION) rtl | tar -x -C $(BENCH_EXTRA_DIR)/base \
	  && test -f $(BENCH_EXTRA_DIR)/base/rtl/afc_regs_bridge.sv \
	  || { echo "FAIL bench-extra-base: no rtl/ in $(BENCH_EXTRA_BASE_REVISION)"; exit 1; }
	@failed=0; \
	for run in $(BENCH_EXTRA_RUNS); do \
	  log=$(BENCH_EXTRA_DIR)/base/$$run.log; \
	  $(BENCH_SIMULATE) $(BENCH_COPY) $(BENCH_EXTRA_DIR)/base/rtl/*.sv $(filter-out rtl/%,$(CHECK_RTL)) +test=$$run +seed=1 > $$log 2>&1; \
	  status=$$?; \
	  case $$run in loop_off) fault="$(BENCH_EXTRA_FAULT_loop_off)";; reset_write) fault="$(BENCH_EXTRA_FAULT_reset_write)";; *) fault="";; esac; \
	  count=$$(grep -c "^ERROR.*$$fault" $$log); \
	  if [ $$status -ne 0 ] && [ -n "$$fault" ] && [ $$count -gt 0 ] && grep -q '^BENCH FAIL' $$log; then \
	    echo "PASS bench-extra-base: $$run fails before the mends, $$count errors \"$$fault\", first: $$(grep -m1 "^ERROR.*$$fault" $$log)"; \
	  else echo "FAIL bench-extra-base: $$run should fail with \"$$fault\" before the mends (exit $$status, $$count such errors), see $$log"; failed=1; fi; \
	done; \
	test $$failed -eq 0
