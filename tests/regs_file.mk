# REGISTER FILE UNIT TEST
# A clear and an event of the same ERRORS field in one cycle, which the block's ports cannot place.
REGS_FILE_DIR      ?= $(or $(CHECKS_DIR),build/checks)/regs_file
REGS_FILE_SOURCE   ?= $(filter %/afc_regs_file.sv,$(CHECK_RTL))
REGS_FILE_VARIANTS ?= event_first event_restarts
REGS_FILE_BENCH    ?= tests/regs_file/regs_file_tb.sv
REGS_FILE_SIMULATE  = $(SIMULATE) --top regs_file_tb $(REGS_FILE_BENCH)

.PHONY: regs-file-unit regs-file-unit-bad

regs-file-unit:
	@rm -rf $(REGS_FILE_DIR)/unit && mkdir -p $(REGS_FILE_DIR)/unit
	@$(REGS_FILE_SIMULATE) $(CHECK_RTL) > $(REGS_FILE_DIR)/unit/run.log 2>&1; \
	$(call check_verdict,$(REGS_FILE_DIR)/unit,regs-file-unit on $(REGS_FILE_SOURCE))

# patch refuses to write through a symbolic link, and build/ may be one, so the copy's folder is
# given as its real path. Each variant lets the event win over the clear in a copy of the register file: event_first tests
# the event before the clear, and event_restarts clears to 1 when an event comes with the clear. The
# test must fail on every copy with its own same-cycle message, because a copy that does not build
# fails too.
regs-file-unit-bad:
	@rm -rf $(REGS_FILE_DIR)/bad && mkdir -p $(REGS_FILE_DIR)/bad
	@test -n "$(REGS_FILE_SOURCE)" || { echo "FAIL regs-file-unit-bad: no afc_regs_file.sv in CHECK_RTL"; exit 1; }
	@failed=0; \
	for variant in $(REGS_FILE_VARIANTS); do \
	  dir=$(REGS_FILE_DIR)/bad/$$variant; mkdir -p $$dir; \
	  if ! patch -s -o $$(realpath $$dir)/afc_regs_file.sv $(REGS_FILE_SOURCE) < tests/regs_file/$$variant.patch > $$dir/patch.log 2>&1; then \
	    echo "FAIL regs-file-unit-bad: tests/regs_file/$$variant.patch does not apply, see $$dir/patch.log"; failed=1; continue; \
	  fi; \
	  $(REGS_FILE_SIMULATE) $(filter-out $(REGS_FILE_SOURCE),$(CHECK_RTL)) $$dir/afc_regs_file.sv > $$dir/run.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q 'after a clear and an event in one cycle, expected 0' $$dir/run.log \
	     && ! grep -q '^PASS' $$dir/run.log; then \
	    echo "PASS regs-file-unit-bad: the test fails on $$variant ($$(grep -c '^FAIL' $$dir/run.log) FAIL lines)"; \
	  else \
	    echo "FAIL regs-file-unit-bad: the test did not fail on $$variant as expected: exit $$status, see $$dir/run.log"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
