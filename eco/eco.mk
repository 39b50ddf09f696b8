# RELEASE 2.1 ECO
# CONTROL resets to 0 and ID reads 0x0AFC0003, made in metal on the release 2.0 database from its
# spare cells and a revision pair. The committed RTL, bench, model, constraints and flow stay those
# of release 2.0; the patches here are applied to copies.
ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_DESIGN   := $(ECO_DIR)/design.json
ECO_RTL       = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH    := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_BACKEND  := $(ECO_DIR)/backend
ECO_FINAL    := $(ECO_BACKEND)/final
ECO_BASE_DIR ?= $(BACKEND_DIR)
ECO_START_DB := $(ECO_BASE_DIR)/final/$(DESIGN).odb
ECO_SPARES   := eco/control_reset_spares.txt
ECO_CONFIG   := signoff/$(DESIGN)_eco.toml
ECO_TIMING   := $(ECO_DIR)/timing

.PHONY: eco-src eco-synth eco-layout eco-finish eco-timing eco-own-checks eco-floorplan-check eco-equivalence eco-signoff-run

# PATCHED SOURCES
$(ECO_DIR)/src.sum: $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py) $(shell find tests -type f 2>/dev/null) design.json \
    $(ECO_PATCHES) eco/design_json.py FORCE
	$(sums)

$(ECO_DESIGN): $(ECO_DIR)/src.sum
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $$(realpath $(ECO_SRC)) < $$patch || { echo "FAIL eco: $$patch does not apply"; exit 1; }; \
	done
	@python3 eco/design_json.py design.json $(ECO_SRC) > $@
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

eco-src: $(ECO_DESIGN)

# SYNTHESIS OF THE PATCHED RTL
# Sign-off's equivalence compares the ECO's netlist with this one; it is never placed.
eco-synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)"

# ECO STAGE
# The start is the final database that the release 2.0 flow rebuilds. It must be the database
# that was signed off, so its DEF must match run 26's to the byte; the flow repeats exactly at its
# fixed thread counts.
ECO_BASE_MD5 := eco/release_2_0_def.md5

$(ECO_BACKEND)/1_control_reset.sum: eco/control_reset.tcl $(ECO_SPARES) $(ECO_BASE_MD5) flow/config.tcl flow/rc.tcl $(LAYOUT_HOOK) \
    $(ECO_BASE_DIR)/final/$(DESIGN).gds FORCE
	$(sums)

$(ECO_BACKEND)/1_control_reset.odb: $(ECO_BACKEND)/1_control_reset.sum
	@expected=$$(grep -v '^#' $(ECO_BASE_MD5)); found=$$(md5sum < $(ECO_BASE_DIR)/final/$(DESIGN).def | cut -d' ' -f1); \
	if [ "$$found" != "$$expected" ]; then \
	  echo "FAIL eco: $(ECO_BASE_DIR)/final/$(DESIGN).def is not the signed-off release 2.0 database (MD5 $$found, expected $$expected)"; exit 1; \
	fi; echo "eco: release 2.0 final DEF matches run 26 (MD5 $$found)"
	@start=$$(date +%s); rm -rf $(ECO_BACKEND)/control_reset; mkdir -p $(ECO_BACKEND)/reports; \
	ECO_START_DB=$(ECO_START_DB) ECO_OUT=$(ECO_BACKEND)/control_reset ECO_SPARES=$(ECO_SPARES) \
	  $(LAYOUT) eco/control_reset.tcl > $(ECO_BACKEND)/1_control_reset.log 2>&1 \
	  || { grep -h "^eco" $(ECO_BACKEND)/1_control_reset.log; tail -20 $(ECO_BACKEND)/1_control_reset.log; exit 1; }; \
	cp $(ECO_BACKEND)/control_reset/$(DESIGN).odb $@; \
	echo "1_control_reset: $$(( $$(date +%s) - start )) s" | tee $(ECO_BACKEND)/1_control_reset.time
	@grep -h "^eco" $(ECO_BACKEND)/1_control_reset.log

# The ECO's own make variables, for the flow's finishing stage and the own checks on its database.
# Those that the makefiles export are named too, since a sub-make would take them from outside.
ECO_VARIABLES = BACKEND_DIR=$(ECO_BACKEND) ROUTED_DB=$(ECO_BACKEND)/1_control_reset.odb ECO_BASE_DIR=$(ECO_BASE_DIR) \
  VIEWS_DIR=$(ECO_BACKEND)/views VIEWS_DB=$(ECO_FINAL)/$(DESIGN).odb

eco-layout: $(ECO_BACKEND)/1_control_reset.odb

# The finishing stage fills nothing here, since every site is taken; it checks the routing and
# writes the final database, DEF, netlists and GDS.
eco-finish: eco-layout eco-synth
	@$(MAKE) --no-print-directory finish $(ECO_VARIABLES)

# TIMING AS SIGN-OFF READS IT
# The ECO's final DEF is timed as the flow's final DEF is; the stage fails on negative setup or
# on hold under the margin in any scene.
$(ECO_TIMING)/timing.sum: $(ECO_FINAL)/$(DESIGN).gds $(TIMING_SCRIPTS) eco/changed_ends.tcl FORCE
	$(sums)

# The changed ends are the three D inputs and the paths through the reset net that they read.
$(ECO_TIMING)/scenes.txt: $(ECO_TIMING)/timing.sum
	@rm -f $@; $(call flow_timing,$(ECO_FINAL)/$(DESIGN).def,$(ECO_TIMING)/run)
	@cat $(ECO_TIMING)/run/scenes.txt
	@mkdir -p $(ECO_TIMING)/ends; \
	for scene in $(TIMING_SCENES); do \
	  TIMING_SCENE="$$(echo $$scene | tr _ ' ')" TIMING_DEF=$(ECO_FINAL)/$(DESIGN).def TIMING_SPEF=$(ECO_TIMING)/run/$(DESIGN).spef \
	    TIMING_OUT=$(ECO_TIMING)/ends TIMING_HOLD_MARGIN=$(HOLD_FIX_MARGIN_PS) $(TIMER) eco/changed_ends.tcl > $(ECO_TIMING)/ends/$$scene.log 2>&1 & \
	done; \
	wait; \
	for scene in $(TIMING_SCENES); do \
	  test $$(grep -c "^changed end" $(ECO_TIMING)/ends/$$scene.log) -eq 4 \
	    || { tail -5 $(ECO_TIMING)/ends/$$scene.log; echo "FAIL eco timing: no report of the changed ends for $$scene"; exit 1; }; \
	  grep -h "^changed end" $(ECO_TIMING)/ends/$$scene.log; \
	done > $(ECO_TIMING)/changed_ends.txt
	@cat $(ECO_TIMING)/changed_ends.txt
	@awk -v margin=$(HOLD_MARGIN_PS) '$$NF != "none" { if ($$(NF-2) < 0 || $$NF < margin) { print "FAIL eco timing: " $$0; bad = 1 } } \
	  $$NF == "none" && $$3 != "shift" { print "FAIL eco timing: no path through the reset net in " $$3 " " $$4; bad = 1 } END { exit bad }' \
	  $(ECO_TIMING)/changed_ends.txt
	@awk -v margin=$(HOLD_MARGIN_PS) '{ if ($$5 < 0 || $$7 < margin) { print "FAIL eco timing: " $$2 " " $$3 " setup " $$5 " hold " $$7 " ps"; bad = 1 } } \
	  END { exit bad }' $(ECO_TIMING)/run/scenes.txt
	@cp $(ECO_TIMING)/run/scenes.txt $@

eco-timing: eco-finish
	@$(MAKE) --no-print-directory $(ECO_TIMING)/scenes.txt

# OWN CHECKS OF THE ECO
# The own checks of release 2.0 on the ECO's database and the patched sources. The revision
# rehearsal moves bits 0 to 2, as the next revision 0x04 would.
ECO_CHECK_RTL = $(ECO_RTL) $(ECO_SRC)/tb/models/sim_cells.sv $(ECO_SRC)/tb/models/fakeram7_128x64.sv

eco-own-checks:
	@$(MAKE) -k --no-print-directory $(OWN_CHECKS) $(ECO_VARIABLES) CHECKS_DIR=$(ECO_DIR)/checks \
	  CHECK_RTL="$(ECO_CHECK_RTL)" CHECK_NETLIST=$(ECO_SYNTH) BENCH_FILES="$(ECO_SRC)/tb/quesnel_afc_tb.sv $(ECO_CHECK_RTL)" \
	  SCAN_NETLIST=$(ECO_FINAL)/$(DESIGN).v SCAN_CHAINS=$(ECO_BASE_DIR)/1_scan_order.log MUTANT_RTL=$(ECO_SRC)/rtl \
	  BENCH_DESIGN=$(ECO_DESIGN) REGS_FILE_BENCH=$(ECO_SRC)/tests/regs_file/regs_file_tb.sv \
	  REVISION_SOURCE=$(ECO_SRC)/rtl/afc_revision.sv REVISION_FLIP_BITS="0 1 2" RTL_FILES="$(ECO_RTL)" SYNTH_DIR=$(ECO_SYNTH_DIR)

# The floorplan check on the ECO's final database, with the spares that the change uses.
eco-floorplan-check:
	@mkdir -p $(ECO_DIR)/checks
	@CHECK_DB=$(ECO_FINAL)/$(DESIGN).odb SPARES_USED=$(ECO_SPARES) SPARE_LOG=$(FLOW_DIR)/6_spares.log $(LAYOUT) flow/check_floorplan.tcl \
	  > $(ECO_DIR)/checks/floorplan.log 2>&1 || { cat $(ECO_DIR)/checks/floorplan.log; exit 1; }
	@grep -h "^CHECK" $(ECO_DIR)/checks/floorplan.log

eco-signoff-run: eco-timing
	signoff run $(ECO_CONFIG) --out $(ECO_BACKEND)/signoff -j $(SIGNOFF_CORES)

# EQUIVALENCE OF THE ECO
# The ECO's final netlist must prove equal to the patched RTL, with the patched RTL's synthesis as
# the checker's hints: with release 2.0's, the proof ran out of time. It must also be refuted against the
# release 2.0 RTL, and against the release 2.0 RTL with only the revision raised to 0x03, which
# shows that the CONTROL reset has changed as well as ID.
ECO_EQUIVALENCE := $(ECO_DIR)/equivalence
ECO_REVISION_ONLY_RTL = $(patsubst rtl/afc_revision.sv,$(ECO_EQUIVALENCE)/rtl/afc_revision.sv,$(RTL_FILES))

# directory, RTL files, description
define eco_refuted
start=$$(date +%s); \
RTL_FILES="$(2)" $(EQUIVALENCE_JOB) $$dir/netlist.v $$dir/$(1) > $$dir/$(1).log 2>&1; status=$$?; \
$(EQUIVALENCE_DIFFERENCE) $$dir/$(1) > $$dir/$(1)_difference.txt 2>&1; refuted=$$?; \
cat $$dir/$(1)_difference.txt; \
if [ $$status -eq 1 ] && [ $$refuted -eq 0 ]; then echo "PASS eco differs from $(3): exit 1, $$(( $$(date +%s) - start )) s"; \
else echo "FAIL eco differs from $(3): exit $$status, see $$dir/$(1).log"; failed=1; fi
endef

eco-equivalence:
	@test -f $(ECO_FINAL)/$(DESIGN).v || { echo "FAIL eco equivalence: $(ECO_FINAL)/$(DESIGN).v is missing"; exit 1; }
	@rm -rf $(ECO_EQUIVALENCE) && mkdir -p $(ECO_EQUIVALENCE)/rtl
	@sed "s/REVISION = 8'h02/REVISION = 8'h03/" rtl/afc_revision.sv > $(ECO_EQUIVALENCE)/rtl/afc_revision.sv
	@grep -q "REVISION = 8'h03" $(ECO_EQUIVALENCE)/rtl/afc_revision.sv || { echo "FAIL eco equivalence: no revision 0x03 in the copy"; exit 1; }
	@failed=0; dir=$(ECO_EQUIVALENCE); \
	python3 tests/revision/scan_out_assigns.py $(ECO_FINAL)/$(DESIGN).v $$dir/netlist.v > $$dir/netlist.log 2>&1 \
	  || { cat $$dir/netlist.log; echo "FAIL eco equivalence: no netlist for the equivalence check"; exit 1; }; \
	start=$$(date +%s); \
	RTL_FILES="$(ECO_RTL)" SYNTH_DIR=$(ECO_SYNTH_DIR) $(EQUIVALENCE_JOB) $$dir/netlist.v $$dir/patched > $$dir/patched.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "PASS eco equal to the patched RTL: exit 0, $$(( $$(date +%s) - start )) s"; \
	else echo "FAIL eco equal to the patched RTL: exit $$status, see $$dir/patched.log"; failed=1; fi; \
	$(call eco_refuted,release_2_0,$(RTL_FILES),the release 2.0 RTL); \
	$(call eco_refuted,revision_only,$(ECO_REVISION_ONLY_RTL),the release 2.0 RTL with revision 0x03); \
	test $$failed -eq 0
