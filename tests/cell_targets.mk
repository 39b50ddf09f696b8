# CELL TARGETS ON TOO MUCH SLVT
# A copy of the checked database with about 35% of its standard cells on their SLVT twins, on which
# the cell target check must fail slvt_share.
CELL_TARGETS_BAD_DIR ?= $(BACKEND_DIR)/cell_targets_bad

.PHONY: cell-targets-bad

cell-targets-bad:
	@rm -rf $(CELL_TARGETS_BAD_DIR) && mkdir -p $(CELL_TARGETS_BAD_DIR)
	@test -f $(CHECK_DB) || { echo "FAIL cell-targets-bad: $(CHECK_DB) is missing"; exit 1; }
	@SWAP_DB_IN=$(CHECK_DB) SWAP_DB_OUT=$(CELL_TARGETS_BAD_DIR)/$(DESIGN).odb $(LAYOUT) tests/cell_targets/slvt_swap.tcl \
	  > $(CELL_TARGETS_BAD_DIR)/slvt_swap.log 2>&1 \
	  || { tail -5 $(CELL_TARGETS_BAD_DIR)/slvt_swap.log; echo "FAIL cell-targets-bad: no swapped copy, see $(CELL_TARGETS_BAD_DIR)/slvt_swap.log"; exit 1; }
	@CHECK_DB=$(CELL_TARGETS_BAD_DIR)/$(DESIGN).odb CHECK_OUT=$(CELL_TARGETS_BAD_DIR) $(LAYOUT) signoff/checks/cell_targets.tcl \
	  > $(CELL_TARGETS_BAD_DIR)/cell_targets.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^CHECK slvt_share  *FAIL' $(CELL_TARGETS_BAD_DIR)/cell_targets.log; then \
	  echo "PASS cell-targets-bad: slvt_share fails on a copy with $$(sed -n 's/^SLVT copy: //p' $(CELL_TARGETS_BAD_DIR)/slvt_swap.log)" \
	    "($$(grep -c '^CHECK .* FAIL' $(CELL_TARGETS_BAD_DIR)/cell_targets.log) FAIL lines)"; \
	else \
	  echo "FAIL cell-targets-bad: the check did not fail slvt_share as expected: exit $$status, see $(CELL_TARGETS_BAD_DIR)/cell_targets.log"; exit 1; \
	fi
