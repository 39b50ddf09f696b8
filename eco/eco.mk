# RELEASE 1.2 ECO
# ERRORS c cleared by a write, made on the release 1.1 database. The committed RTL, bench, model,
# constraints and flow scripts stay those of release 1.1; the patches here are applied to copies.
ECO_DIR      ?= build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_RTL       = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
ECO_DESIGN   := $(ECO_DIR)/design.json
ECO_SYNTH    := $(ECO_DIR)/synth/$(DESIGN).v
ECO_BACKEND  := $(ECO_DIR)/backend
ECO_FINAL    := $(ECO_BACKEND)/final
ECO_BASE_DIR ?= $(BACKEND_DIR)
ECO_START_DB := $(ECO_BASE_DIR)/final/$(DESIGN).odb
ECO_CONFIG   := signoff/$(DESIGN)_eco.toml

.PHONY: eco-src eco-synth eco-layout eco-finish eco-timing eco-own-checks

# PATCHED SOURCES
$(ECO_DIR)/src.sum: $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/models/*.sv) $(wildcard model/*.py) $(wildcard tests/cases/*) design.json \
    $(ECO_PATCHES) eco/design_json.py FORCE
	$(sums)

$(ECO_DESIGN): $(ECO_DIR)/src.sum
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@mkdir -p $(ECO_SRC)/tests && cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "FAIL eco: $$patch does not apply"; exit 1; }; \
	done
	@python3 eco/design_json.py design.json $(ECO_SRC) > $@
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

eco-src: $(ECO_DESIGN)

# SYNTHESIS OF THE PATCHED RTL
eco-synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL)"

# ECO ON THE RELEASE 1.1 DATABASE
# The start is the final database that the frozen flow rebuilds. The patch stage adds the clear
# logic and routes the nets it touches; the finishing stage of the flow then fills, checks and
# writes the final database, DEF, netlists and GDS.
$(ECO_BACKEND)/1_errors_clear.sum: eco/errors_clear.tcl $(BACKEND_COMMON) flow/setup.tcl $(ECO_BASE_DIR)/final/$(DESIGN).gds \
    $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(sums)

$(ECO_BACKEND)/1_errors_clear.odb: $(ECO_BACKEND)/1_errors_clear.sum
	@start=$$(date +%s); \
	ECO_BACKEND=$(ECO_BACKEND) ECO_START_DB=$(ECO_START_DB) $(LAYOUT) eco/errors_clear.tcl > $(ECO_BACKEND)/1_errors_clear.log 2>&1 \
	  || { tail -20 $(ECO_BACKEND)/1_errors_clear.log; exit 1; }; \
	echo "1_errors_clear: $$(( $$(date +%s) - start )) s" | tee $(ECO_BACKEND)/1_errors_clear.time
	@grep -h "^eco" $(ECO_BACKEND)/1_errors_clear.log

# The ECO's own make variables, for the flow's finishing stage and the own checks on its database.
# Those that the makefiles export are named too, since a sub-make would take them from outside.
ECO_VARIABLES = BACKEND_DIR=$(ECO_BACKEND) ROUTED_DB=$(ECO_BACKEND)/1_errors_clear.odb ECO_BASE_DIR=$(ECO_BASE_DIR) \
  VIEWS_DIR=$(ECO_BACKEND)/views VIEWS_DB=$(ECO_FINAL)/$(DESIGN).odb

eco-layout: $(ECO_BACKEND)/1_errors_clear.odb

eco-finish: eco-layout eco-synth
	@$(MAKE) --no-print-directory finish $(ECO_VARIABLES)

# SIGN-OFF AND OWN CHECKS OF THE ECO
ECO_CHECK_RTL = $(ECO_RTL) tb/models/sim_cells.sv tb/models/fakeram7_128x64.sv

eco-own-checks:
	@$(MAKE) -k --no-print-directory $(OWN_CHECKS) $(ECO_VARIABLES) CHECKS_DIR=$(ECO_DIR)/checks \
	  CHECK_RTL="$(ECO_CHECK_RTL)" CHECK_NETLIST=$(ECO_SYNTH) BENCH_FILES="$(ECO_SRC)/tb/quesnel_afc_tb.sv $(ECO_CHECK_RTL)" \
	  SCAN_NETLIST=$(ECO_FINAL)/$(DESIGN).v SCAN_CHAINS=$(ECO_BASE_DIR)/1_scan_order.log MUTANT_RTL=$(ECO_SRC)/rtl

# TIMING AS SIGN-OFF READS IT
# The layout tool's own extraction and timer read the release 1.1 layout up to 11 ps off sign-off's
# worst hold (plan, section Timing of the ECO), so the final ECO database is extracted and timed in
# OpenROAD, one session a scene, as sign-off times it.
TIMER := openroad -no_splash -threads 2 -exit
ECO_SCENES := func_SS func_TT func_FF shift_SS shift_TT shift_FF
ECO_TIMING := $(ECO_BACKEND)/timing

$(ECO_TIMING)/timing.sum: $(ECO_FINAL)/$(DESIGN).gds eco/extract.tcl eco/scene_timing.tcl flow/config.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	$(sums)

$(ECO_TIMING)/scenes.txt: $(ECO_TIMING)/timing.sum
	@TIMING_DEF=$(ECO_FINAL)/$(DESIGN).def TIMING_SPEF=$(ECO_TIMING)/$(DESIGN).spef $(TIMER) eco/extract.tcl \
	  > $(ECO_TIMING)/extract.log 2>&1 || { tail -20 $(ECO_TIMING)/extract.log; exit 1; }
	@for scene in $(ECO_SCENES); do \
	  TIMING_SCENE="$$(echo $$scene | tr _ ' ')" TIMING_DEF=$(ECO_FINAL)/$(DESIGN).def TIMING_SPEF=$(ECO_TIMING)/$(DESIGN).spef \
	    TIMING_OUT=$(ECO_TIMING) $(TIMER) eco/scene_timing.tcl > $(ECO_TIMING)/$$scene.log 2>&1 & \
	done; \
	wait; failed=0; \
	for scene in $(ECO_SCENES); do \
	  grep -h "^scene" $(ECO_TIMING)/$$scene.log || { tail -5 $(ECO_TIMING)/$$scene.log; echo "FAIL eco timing: no result for $$scene"; failed=1; }; \
	done > $(ECO_TIMING)/scenes.new; \
	cat $(ECO_TIMING)/scenes.new; \
	test $$failed -eq 0 && mv $(ECO_TIMING)/scenes.new $@

eco-timing: $(ECO_TIMING)/scenes.txt
