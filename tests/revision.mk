# REVISION FLIP
# The bits in REVISION_FLIP_BITS are moved to the other tie cell of their pair on the final
# database and routed again. The flipped layout must differ from the final one only in the metal
# of the flipped nets, and its netlist must prove equal to the RTL with the new revision and be
# shown different from the RTL with the old one. The proof of equality takes as its hints the
# stages of a synthesis of the RTL with the new revision, since the flow's stages carry the old one
# and the proof then searches without them (run 38: undecided after 1,200 s, and after 3,600 s).
REVISION_FLIP_DIR  ?= $(BACKEND_DIR)/revision_flip
REVISION_FLIP_DB   ?= $(FINAL_DIR)/$(DESIGN).odb
REVISION_FLIP_BITS ?= 0
# The refutation must find a trace from reset through the register handshake to a read of ID (45
# frames in run 38). Its search took 765 s in run 37 and 1,177 s in run 38, and ran out of the
# default 1,200 s in a repeat on run 38's database, so it gets a wall budget of its own.
REVISION_REFUTE_BUDGET_S ?= 3600
REVISION_SOURCE    ?= rtl/afc_revision.sv
EQUIVALENCE_DIFFERENCE := tools/equivalence_difference.sh
REVISION_FLIP_RTL   = $(patsubst $(REVISION_SOURCE),$(REVISION_FLIP_DIR)/rtl/$(notdir $(REVISION_SOURCE)),$(RTL_FILES))

.PHONY: revision-flip
revision-flip:
	@test -f $(REVISION_FLIP_DB) || { echo "FAIL revision flip: $(REVISION_FLIP_DB) is missing"; exit 1; }
	@test -f $(FINAL_DIR)/$(DESIGN).def || { echo "FAIL revision flip: $(FINAL_DIR)/$(DESIGN).def is missing"; exit 1; }
	@test -d $(SYNTH_DIR)/stages || { echo "FAIL revision flip: $(SYNTH_DIR)/stages is missing"; exit 1; }
	@rm -rf $(REVISION_FLIP_DIR) && mkdir -p $(REVISION_FLIP_DIR)/rtl
	@failed=0; dir=$(REVISION_FLIP_DIR); \
	old=$$(sed -n "s/.*REVISION = 8'h\([0-9A-Fa-f][0-9A-Fa-f]\).*/\1/p" $(REVISION_SOURCE)); \
	test -n "$$old" || { echo "FAIL revision flip: no REVISION default in $(REVISION_SOURCE)"; exit 1; }; \
	mask=0; for bit in $(REVISION_FLIP_BITS); do mask=$$(( mask | (1 << bit) )); done; \
	new=$$(printf '%02X' $$(( 0x$$old ^ mask ))); \
	echo "revision flip: bits $(REVISION_FLIP_BITS), revision 0x$$old to 0x$$new"; \
	\
	start=$$(date +%s); \
	FLIP_DB=$(REVISION_FLIP_DB) FLIP_BITS="$(REVISION_FLIP_BITS)" FLIP_OUT=$$dir \
	  $(LAYOUT) flow/revision_flip.tcl > $$dir/flip.log 2>&1; status=$$?; \
	grep -h "^revision flip" $$dir/flip.log; \
	if [ $$status -eq 0 ] && [ -f $$dir/$(DESIGN).def ] && [ -f $$dir/$(DESIGN).v ]; then \
	  echo "PASS revision flip layout: $$(( $$(date +%s) - start )) s"; \
	else echo "FAIL revision flip layout: exit $$status, see $$dir/flip.log"; tail -5 $$dir/flip.log; exit 1; fi; \
	\
	python3 tests/revision/compare_def.py $(FINAL_DIR)/$(DESIGN).def $$dir/$(DESIGN).def $(REVISION_FLIP_BITS) > $$dir/compare.txt 2>&1; status=$$?; \
	grep -v "^PASS\|^FAIL" $$dir/compare.txt; \
	if [ $$status -eq 0 ] && grep -q "^PASS" $$dir/compare.txt; then echo "PASS revision flip metal only"; \
	else grep "^FAIL" $$dir/compare.txt; echo "FAIL revision flip metal only: exit $$status, see $$dir/compare.txt"; failed=1; fi; \
	\
	sed "s/REVISION = 8'h$$old/REVISION = 8'h$$new/" $(REVISION_SOURCE) > $$dir/rtl/$(notdir $(REVISION_SOURCE)); \
	grep -q "REVISION = 8'h$$new" $$dir/rtl/$(notdir $(REVISION_SOURCE)) \
	  || { echo "FAIL revision flip: the RTL copy does not take revision 0x$$new"; exit 1; }; \
	python3 tests/revision/scan_out_assigns.py $$dir/$(DESIGN).v $$dir/equivalence_netlist.v > $$dir/equivalence_netlist.log 2>&1 \
	  || { cat $$dir/equivalence_netlist.log; echo "FAIL revision flip: no netlist for the equivalence check"; exit 1; }; \
	\
	start=$$(date +%s); mkdir -p $$dir/synth; \
	SYNTH_DIR=$$dir/synth RTL_FILES="$(REVISION_FLIP_RTL)" $(SYNTHESIZE) > $$dir/synth/synth.log 2>&1 \
	  || { tail -5 $$dir/synth/synth.log; echo "FAIL revision flip: synthesis of the RTL with revision 0x$$new stopped"; exit 1; }; \
	SYNTH_DIR=$$dir/synth RTL_FILES="$(REVISION_FLIP_RTL)" $(EQUIVALENCE_JOB) $$dir/equivalence_netlist.v $$dir/equivalence_$$new > $$dir/equivalence_$$new.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "PASS revision flip equal to RTL 0x$$new: exit 0, $$(( $$(date +%s) - start )) s"; \
	else echo "FAIL revision flip equal to RTL 0x$$new: exit $$status, $$(( $$(date +%s) - start )) s, see $$dir/equivalence_$$new.log"; failed=1; fi; \
	\
	start=$$(date +%s); \
	EQUIVALENCE_BUDGET_S=$(REVISION_REFUTE_BUDGET_S) $(EQUIVALENCE_JOB) $$dir/equivalence_netlist.v $$dir/equivalence_$$old > $$dir/equivalence_$$old.log 2>&1; status=$$?; \
	$(EQUIVALENCE_DIFFERENCE) $$dir/equivalence_$$old > $$dir/difference_$$old.txt 2>&1; refuted=$$?; \
	cat $$dir/difference_$$old.txt; \
	points=$$(for bit in $(REVISION_FLIP_BITS); do printf 'reg_rdata\\[%s\\]|' $$bit; done); \
	if [ $$status -eq 1 ] && [ $$refuted -eq 0 ] && grep -qE "^difference at ($${points%|}) " $$dir/difference_$$old.txt; then \
	  echo "PASS revision flip differs from RTL 0x$$old: exit 1, $$(( $$(date +%s) - start )) s"; \
	else echo "FAIL revision flip differs from RTL 0x$$old: exit $$status, $$(( $$(date +%s) - start )) s, see $$dir/equivalence_$$old.log"; failed=1; fi; \
	\
	test $$failed -eq 0
