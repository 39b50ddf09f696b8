# RELEASE 3.1 ECO
# The pilot correlator's cut symbols are mended and ID reads 0x0AFC0004, made in metal on the
# release 3.0 database from its spare cells and three revision pairs. The committed RTL, bench,
# model, constraints and flow stay those of release 3.0; the patches here are applied to copies.
ECO_DIR       := build/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_DESIGN    := $(ECO_DIR)/design.json
ECO_DESIGN_1G2 := $(ECO_DIR)/design_1g2.json
ECO_RTL        = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH     := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_BACKEND   := $(ECO_DIR)/backend
ECO_FINAL     := $(ECO_BACKEND)/final
ECO_BASE_DIR  ?= $(BACKEND_DIR)
ECO_START_DB  := $(ECO_BASE_DIR)/4_hold_fix.odb
ECO_SPARES    := eco/pilot_cuts_spares.txt
ECO_CONFIG    := signoff/$(DESIGN)_eco.toml
ECO_CONFIG_1G2 := signoff/$(DESIGN)_1g2_eco.toml

.PHONY: eco-src eco-synth eco-layout eco-finish eco-timing eco-own-checks eco-equivalence eco-pilot-cuts

# PATCHED SOURCES
$(ECO_DIR)/src.sum: $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py) $(shell find tests -type f 2>/dev/null) design.json \
    $(ECO_PATCHES) eco/design_json.py tests/periods/design_json.py FORCE
	$(sums)

$(ECO_DESIGN): $(ECO_DIR)/src.sum
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $$(realpath $(ECO_SRC)) < $$patch || { echo "FAIL eco: $$patch does not apply"; exit 1; }; \
	done
	@python3 eco/design_json.py design.json $(ECO_SRC) > $@
	@python3 tests/periods/design_json.py $@ 0.833 "" > $(ECO_DESIGN_1G2)
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

eco-src: $(ECO_DESIGN)

# SYNTHESIS OF THE PATCHED RTL
# Sign-off's equivalence compares the ECO's netlist with this one; it is never placed.
eco-synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)"

# ECO STAGE
# The start is the final database that the release 3.0 flow rebuilds. It must be the database
# that was signed off, so its DEF must match run 33's to the byte; the flow repeats exactly at its
# fixed thread counts.
ECO_BASE_MD5 := eco/release_3_0_def.md5

$(ECO_BACKEND)/1_pilot_cuts.sum: eco/pilot_cuts.tcl $(ECO_SPARES) $(ECO_BASE_MD5) flow/config.tcl flow/rc.tcl $(LAYOUT_HOOK) \
    $(ECO_BASE_DIR)/final/$(DESIGN).gds FORCE
	$(sums)

$(ECO_BACKEND)/1_pilot_cuts.odb: $(ECO_BACKEND)/1_pilot_cuts.sum
	@expected=$$(grep -v '^#' $(ECO_BASE_MD5)); found=$$(md5sum < $(ECO_BASE_DIR)/final/$(DESIGN).def | cut -d' ' -f1); \
	if [ "$$found" != "$$expected" ]; then \
	  echo "FAIL eco: $(ECO_BASE_DIR)/final/$(DESIGN).def is not the signed-off release 3.0 database (MD5 $$found, expected $$expected)"; exit 1; \
	fi; echo "eco: release 3.0 final DEF matches run 33 (MD5 $$found)"
	@start=$$(date +%s); rm -rf $(ECO_BACKEND)/pilot_cuts; mkdir -p $(ECO_BACKEND)/reports; \
	ECO_START_DB=$(ECO_START_DB) ECO_OUT=$(ECO_BACKEND)/pilot_cuts ECO_SPARES=$(ECO_SPARES) \
	  $(LAYOUT) eco/pilot_cuts.tcl > $(ECO_BACKEND)/1_pilot_cuts.log 2>&1 \
	  || { grep -h "^eco" $(ECO_BACKEND)/1_pilot_cuts.log | cut -c1-300; tail -20 $(ECO_BACKEND)/1_pilot_cuts.log; exit 1; }; \
	cp $(ECO_BACKEND)/pilot_cuts/$(DESIGN).odb $@; \
	echo "1_pilot_cuts: $$(( $$(date +%s) - start )) s" | tee $(ECO_BACKEND)/1_pilot_cuts.time
	@grep -h "^eco" $(ECO_BACKEND)/1_pilot_cuts.log | cut -c1-300

# The ECO's own make variables, for the flow's finishing stage and the own checks on its database.
# Those that the makefiles export are named too, since a sub-make would take them from outside.
ECO_VARIABLES = BACKEND_DIR=$(ECO_BACKEND) ROUTED_DB=$(ECO_BACKEND)/1_pilot_cuts.odb ECO_BASE_DIR=$(ECO_BASE_DIR) \
  VIEWS_DIR=$(ECO_BACKEND)/views VIEWS_DB=$(ECO_FINAL)/$(DESIGN).odb

eco-layout: $(ECO_BACKEND)/1_pilot_cuts.odb

# The finishing stage fills nothing here, since every site is taken; it checks the routing and
# writes the final database, DEF, netlists and GDS.
eco-finish: eco-layout eco-synth
	@$(MAKE) --no-print-directory finish $(ECO_VARIABLES)

# TIMING AS SIGN-OFF READS IT
# The ECO's final DEF at both grades, as the flow's final DEF is timed; each fails on negative
# setup or on hold under the margin in any scene.
eco-timing: eco-finish
	@$(MAKE) --no-print-directory flow-timing flow-timing-1000 $(ECO_VARIABLES)

# OWN CHECKS OF THE ECO
# The own checks of release 3.0 on the ECO's database and the patched sources. The revision
# rehearsal moves bit 0, as the next revision 0x05 would.
ECO_CHECK_RTL = $(ECO_RTL) $(ECO_SRC)/tb/models/sim_cells.sv $(ECO_SRC)/tb/models/fakeram7_128x64.sv

eco-own-checks:
	@$(MAKE) -k --no-print-directory $(OWN_CHECKS) eco-pilot-cuts $(ECO_VARIABLES) CHECKS_DIR=$(ECO_DIR)/checks \
	  CHECK_RTL="$(ECO_CHECK_RTL)" CHECK_NETLIST=$(ECO_SYNTH) BENCH_FILES="$(ECO_SRC)/tb/quesnel_afc_tb.sv $(ECO_CHECK_RTL)" \
	  SCAN_NETLIST=$(ECO_FINAL)/$(DESIGN).v SCAN_CHAINS=$(ECO_BASE_DIR)/1_scan_order.log MUTANT_RTL=$(ECO_SRC)/rtl MUTANT_PROVE=$(ECO_SRC)/tests/mutants/prove.sh \
	  BENCH_DESIGNS="$(ECO_DESIGN) $(ECO_DESIGN_1G2)" BENCH_PERIODS_DESIGN=$(ECO_DESIGN) BENCH_PERIODS_DIR=$(ECO_DIR)/periods \
	  REGS_FILE_BENCH=$(ECO_SRC)/tests/regs_file/regs_file_tb.sv SPARES_USED=$(ECO_SPARES) \
	  REVISION_SOURCE=$(ECO_SRC)/rtl/afc_revision.sv REVISION_FLIP_BITS=0 RTL_FILES="$(ECO_RTL)" SYNTH_DIR=$(ECO_SYNTH_DIR)

# The pilot correlator's unit bench on the patched RTL, and on release 3.0's, where the cases that
# the change decides must fail.
# The generator reads the patched model in the copy.
ECO_PILOT_CUTS = PILOT_CUTS_GENERATE=$(ECO_SRC)/tests/pilot_cuts/generate.py PILOT_CUTS_BENCH=$(ECO_SRC)/tests/pilot_cuts/pilot_cuts_tb.sv \
  PILOT_CUTS_MODELS="$(ECO_SRC)/tb/models/sim_cells.sv $(ECO_SRC)/tb/models/fakeram7_128x64.sv"

eco-pilot-cuts: eco-src
	@$(MAKE) --no-print-directory pilot-cuts pilot-cuts-random $(ECO_PILOT_CUTS) PILOT_CUTS_RTL="$(ECO_RTL)" PILOT_CUTS_DIR=$(ECO_DIR)/checks/pilot_cuts
	@$(MAKE) --no-print-directory pilot-cuts-base $(ECO_PILOT_CUTS) PILOT_CUTS_DIR=$(ECO_DIR)/checks/pilot_cuts_base

# EQUIVALENCE OF THE ECO
# The ECO's final netlist must prove equal to the patched RTL, with the patched RTL's synthesis as
# the checker's hints. It must also be refuted against the release 3.0 RTL, and against the
# release 3.0 RTL with only the revision raised to 0x04, which shows that the pilot correlator
# has changed as well as ID.
ECO_EQUIVALENCE := $(ECO_DIR)/equivalence
ECO_REVISION_ONLY_RTL = $(patsubst rtl/afc_revision.sv,$(ECO_EQUIVALENCE)/rtl/afc_revision.sv,$(RTL_FILES))

# directory, RTL files, description
define eco_refuted
start=$$(date +%s); \
RTL_FILES="$(2)" $(EQUIVALENCE_JOB) $$dir/netlist.v $$dir/$(1) > $$dir/$(1).log 2>&1; status=$$?; \
$(EQUIVALENCE_DIFFERENCE) $$dir/$(1) > $$dir/$(1)_difference.txt 2>&1; refuted=$$?; \
head -5 $$dir/$(1)_difference.txt; \
if [ $$status -eq 1 ] && [ $$refuted -eq 0 ]; then echo "PASS eco differs from $(3): exit 1, $$(( $$(date +%s) - start )) s"; \
else echo "FAIL eco differs from $(3): exit $$status, see $$dir/$(1).log"; failed=1; fi
endef

eco-equivalence:
	@test -f $(ECO_FINAL)/$(DESIGN).v || { echo "FAIL eco equivalence: $(ECO_FINAL)/$(DESIGN).v is missing"; exit 1; }
	@rm -rf $(ECO_EQUIVALENCE) && mkdir -p $(ECO_EQUIVALENCE)/rtl
	@sed "s/REVISION = 8'h03/REVISION = 8'h04/" rtl/afc_revision.sv > $(ECO_EQUIVALENCE)/rtl/afc_revision.sv
	@grep -q "REVISION = 8'h04" $(ECO_EQUIVALENCE)/rtl/afc_revision.sv || { echo "FAIL eco equivalence: no revision 0x04 in the copy"; exit 1; }
	@failed=0; dir=$(ECO_EQUIVALENCE); \
	python3 tests/revision/scan_out_assigns.py $(ECO_FINAL)/$(DESIGN).v $$dir/netlist.v > $$dir/netlist.log 2>&1 \
	  || { cat $$dir/netlist.log; echo "FAIL eco equivalence: no netlist for the equivalence check"; exit 1; }; \
	start=$$(date +%s); \
	RTL_FILES="$(ECO_RTL)" SYNTH_DIR=$(ECO_SYNTH_DIR) $(EQUIVALENCE_JOB) $$dir/netlist.v $$dir/patched > $$dir/patched.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "PASS eco equal to the patched RTL: exit 0, $$(( $$(date +%s) - start )) s"; \
	else echo "FAIL eco equal to the patched RTL: exit $$status, see $$dir/patched.log"; failed=1; fi; \
	$(call eco_refuted,release_3_0,$(RTL_FILES),the release 3.0 RTL); \
	$(call eco_refuted,revision_only,$(ECO_REVISION_ONLY_RTL),the release 3.0 RTL with revision 0x04); \
	test $$failed -eq 0
