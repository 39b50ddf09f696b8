# PILOT CORRELATOR CUT SYMBOLS
# afc_pilot alone, driven with the orders of bins that the interface notes allow and compared
# result by result with the port model.
PILOT_CUTS_DIR      ?= $(or $(CHECKS_DIR),build/checks)/pilot_cuts
PILOT_CUTS_VECTORS  ?= $(PILOT_CUTS_DIR)/vectors
PILOT_CUTS_RTL      ?= $(wildcard rtl/*.sv)
PILOT_CUTS_MODELS   ?= tb/models/sim_cells.sv tb/models/fakeram7_128x64.sv
PILOT_CUTS_BENCH    ?= tests/pilot_cuts/pilot_cuts_tb.sv
PILOT_CUTS_GENERATE ?= tests/pilot_cuts/generate.py
PILOT_CUTS_SIMULATE  = $(SIMULATE) --top pilot_cuts_tb $(PILOT_CUTS_BENCH) $(PILOT_CUTS_MODELS)

# Release 3.0's RTL, from its commit, predates the mend. Each case that outcome 4 decides must fail
# there with its first mismatch given as case:cycle:field, and every other case must pass.
PILOT_CUTS_BASE_REVISION ?= 966658a
PILOT_CUTS_BASE_FAILS ?= \
  late-start-1-same:6718:measured late-start-2-same:6718:measured late-start-3-same:6718:measured \
  late-start-1-other:6718:measured late-start-2-other:6718:measured late-start-3-other:6718:measured \
  five-starts:8910:measured random-1:10534:measured random-2:7313:measured random-3:6643:measured \
  random-4:7398:measured random-5:10668:measured random-6:20121:measured

PILOT_CUTS_RANDOM_CASES ?= 24
PILOT_CUTS_RANDOM_SEED  ?= 1000

.PHONY: pilot-cuts pilot-cuts-base pilot-cuts-random pilot-cuts-vectors

# $(1) folder of vectors, $(2) folder of the run, $(3) RTL files, $(4) target name
define pilot_cuts_run
$(PILOT_CUTS_SIMULATE) $(3) +vectors=$(1) > $(2)/run.log 2>&1; \
status=$$?; grep -E '^(PASS|FAIL) pilot-cuts' $(2)/run.log; \
cases=$$(grep -c . $(1)/cases.txt); passed=$$(grep -c '^PASS pilot-cuts' $(2)/run.log); \
if [ $$status -ne 0 ] || [ $$passed -ne $$cases ]; then \
  echo "FAIL $(4): $$passed of $$cases cases passed, exit $$status, see $(2)/run.log"; exit 1; fi; \
echo "PASS $(4): all $$cases cases on $(filter %/afc_pilot.sv,$(3))"
endef

pilot-cuts-vectors:
	@rm -rf $(PILOT_CUTS_VECTORS) && mkdir -p $(PILOT_CUTS_VECTORS)
	@python3 $(PILOT_CUTS_GENERATE) --output $(PILOT_CUTS_VECTORS) > $(PILOT_CUTS_DIR)/generate.log 2>&1 \
	  || { cat $(PILOT_CUTS_DIR)/generate.log; echo "FAIL pilot-cuts: the vectors were not written"; exit 1; }

pilot-cuts: pilot-cuts-vectors
	@test -n "$(filter %/afc_pilot.sv,$(PILOT_CUTS_RTL))" || { echo "FAIL pilot-cuts: no afc_pilot.sv in PILOT_CUTS_RTL"; exit 1; }
	@rm -rf $(PILOT_CUTS_DIR)/unit && mkdir -p $(PILOT_CUTS_DIR)/unit
	@$(call pilot_cuts_run,$(PILOT_CUTS_VECTORS),$(PILOT_CUTS_DIR)/unit,$(PILOT_CUTS_RTL),pilot-cuts)

# Random traffic after the discard window, longer than the cases of pilot-cuts.
pilot-cuts-random:
	@test -n "$(filter %/afc_pilot.sv,$(PILOT_CUTS_RTL))" || { echo "FAIL pilot-cuts-random: no afc_pilot.sv in PILOT_CUTS_RTL"; exit 1; }
	@rm -rf $(PILOT_CUTS_DIR)/random && mkdir -p $(PILOT_CUTS_DIR)/random/vectors
	@python3 $(PILOT_CUTS_GENERATE) --output $(PILOT_CUTS_DIR)/random/vectors --random $(PILOT_CUTS_RANDOM_CASES) \
	  --seed $(PILOT_CUTS_RANDOM_SEED) > $(PILOT_CUTS_DIR)/random/generate.log 2>&1 \
	  || { cat $(PILOT_CUTS_DIR)/random/generate.log; echo "FAIL pilot-cuts-random: the vectors were not written"; exit 1; }
	@$(call pilot_cuts_run,$(PILOT_CUTS_DIR)/random/vectors,$(PILOT_CUTS_DIR)/random,$(PILOT_CUTS_RTL),pilot-cuts-random)

# Release 3.0 is read from the repository's history, which a shallow clone lacks.
pilot-cuts-base: pilot-cuts-vectors
	@rm -rf $(PILOT_CUTS_DIR)/base && mkdir -p $(PILOT_CUTS_DIR)/base
	@git archive $(PILOT_CUTS_BASE_REVISION) rtl | tar -x -C $(PILOT_CUTS_DIR)/base \
	  && test -f $(PILOT_CUTS_DIR)/base/rtl/afc_pilot.sv \
	  || { echo "FAIL pilot-cuts-base: no rtl/afc_pilot.sv in $(PILOT_CUTS_BASE_REVISION)"; exit 1; }
	@$(PILOT_CUTS_SIMULATE) $(PILOT_CUTS_DIR)/base/rtl/*.sv +vectors=$(PILOT_CUTS_VECTORS) > $(PILOT_CUTS_DIR)/base/run.log 2>&1; \
	status=$$?; log=$(PILOT_CUTS_DIR)/base/run.log; failed=0; \
	for name in $$(cat $(PILOT_CUTS_VECTORS)/cases.txt); do \
	  expected=$$(echo " $(PILOT_CUTS_BASE_FAILS) " | tr ' ' '\n' | grep "^$$name:" | head -1); \
	  if [ -z "$$expected" ]; then \
	    grep -q "^PASS pilot-cuts $$name:" $$log && continue; \
	    echo "FAIL pilot-cuts-base: $$name should pass on release 3.0: $$(grep "^FAIL pilot-cuts $$name:" $$log || echo no verdict)"; failed=1; \
	  else \
	    cycle=$$(echo $$expected | cut -d: -f2); field=$$(echo $$expected | cut -d: -f3); \
	    grep -q "^FAIL pilot-cuts $$name: cycle $$cycle, field $$field," $$log && continue; \
	    echo "FAIL pilot-cuts-base: $$name should fail in cycle $$cycle on field $$field: $$(grep "^\(PASS\|FAIL\) pilot-cuts $$name:" $$log || echo no verdict)"; failed=1; \
	  fi; \
	done; \
	for expected in $(PILOT_CUTS_BASE_FAILS); do \
	  grep -qx "$${expected%%:*}" $(PILOT_CUTS_VECTORS)/cases.txt || { echo "FAIL pilot-cuts-base: no case $${expected%%:*}"; failed=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "FAIL pilot-cuts-base: the run on release 3.0 exited 0"; failed=1; fi; \
	if [ $$failed -ne 0 ]; then echo "FAIL pilot-cuts-base: see $$log"; exit 1; fi; \
	echo "PASS pilot-cuts-base: $(words $(PILOT_CUTS_BASE_FAILS)) cases fail on release 3.0 as expected, $$(grep -c '^PASS pilot-cuts' $$log) pass"
