include tools/tools.mk
include tools/checks.mk

DESIGN := quesnel_afc
PREFIX_OFFSETS ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.sv)) $(EXTRA_RTL)
FUNC_SDC := constraints/func_1g2.sdc
FUNC_SDC_1000 := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

SYNTH_DIR := build/synth
FLOW_DIR := build/flow
CHECK_DIR := build/check
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CONFIG_1G2 := signoff/$(DESIGN)_1g2.toml
SIGNOFF_CORES ?= 4
SIGNOFF_OUT ?=

export SYNTH_DIR FLOW_DIR FUNC_SDC SHIFT_SDC PREFIX_OFFSETS SYNTH_THREADS
export RTL_FILES := $(RTL_FILES)
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

.PHONY: all synth floorplan place ci signoff equivalence early floorplan_check floorplan-check-final design-1g2-check clean FORCE
all: place

# STAMPS
# A step runs again only when the content of its inputs changes: each step's .sum holds their
# checksums and is rewritten only when one differs.
define sums
@mkdir -p $(@D)
@{ md5sum $(filter-out FORCE,$^); echo "PREFIX_OFFSETS=$(PREFIX_OFFSETS)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(SYNTH_DIR)/synth.sum: $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(FUNC_SDC_1000) FORCE
	$(sums)

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.sum
	@rm -rf $(SYNTH_DIR)/stages
	@start=$$(date +%s); \
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "synthesis: $$(( $$(date +%s) - start )) s" | tee $(SYNTH_DIR)/synth.time
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# LAYOUT
FLOW_COMMON := flow/setup.tcl flow/config.tcl flow/rc.tcl $(FUNC_SDC_1000) $(LAYOUT_HOOK)

# step name, script, inputs beside the scripts
define step
$(FLOW_DIR)/$(1).sum: flow/$(2).tcl $(FLOW_COMMON) $(3) FORCE
	$$(sums)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sum
	@start=$$$$(date +%s); \
	$(LAYOUT) flow/$(2).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }; \
	$(UNMATCHED_CONSTRAINT) $(FLOW_DIR)/$(1).log || exit 1; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(FLOW_DIR)/$(1).time
endef

$(eval $(call step,1_floorplan,floorplan,$(SYNTH_NETLIST) $(FUNC_SDC)))
$(eval $(call step,2_scan_swap,scan_swap,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call step,3_macros,macros,$(FLOW_DIR)/2_scan_swap.odb))
$(eval $(call step,4_pins,pins,$(FLOW_DIR)/3_macros.odb))
$(eval $(call step,5_grid,grid,$(FLOW_DIR)/4_pins.odb))
$(eval $(call step,6_global_place,global_place,$(FLOW_DIR)/5_grid.odb $(FUNC_SDC)))
$(eval $(call step,6_spares,spares,$(FLOW_DIR)/6_global_place.odb flow/units.tcl))
$(eval $(call step,7_scan_stitch,scan_stitch,$(FLOW_DIR)/6_spares.odb $(FUNC_SDC) flow/scan.tcl))
$(eval $(call step,8_place,place,$(FLOW_DIR)/7_scan_stitch.odb $(FUNC_SDC) $(SHIFT_SDC)))

# Both modes' constraints must leave no path unchecked on the placed design.
$(FLOW_DIR)/constraints.ok: $(FLOW_DIR)/8_place.odb flow/check_constraints.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@for mode in func shift; do \
	  MODE=$$mode $(LAYOUT) flow/check_constraints.tcl > $(FLOW_DIR)/constraints_$$mode.log 2>&1 || { tail -20 $(FLOW_DIR)/constraints_$$mode.log; exit 1; }; \
	  $(UNMATCHED_CONSTRAINT) $(FLOW_DIR)/constraints_$$mode.log || exit 1; \
	done
	@touch $@

floorplan: $(FLOW_DIR)/5_grid.odb
place: $(FLOW_DIR)/8_place.odb $(FLOW_DIR)/constraints.ok

# CHECKS
equivalence: place
	$(EQUIVALENCE_JOB) $(FLOW_DIR)/$(DESIGN).v build/equivalence

early: place
	signoff run $(SIGNOFF_CONFIG_1G2) --early $(FLOW_DIR)/$(DESIGN).def -j $(SIGNOFF_CORES) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/early)

floorplan_check: place
	@mkdir -p $(CHECK_DIR)
	$(LAYOUT) flow/check_floorplan.tcl > $(CHECK_DIR)/floorplan.log 2>&1 || { cat $(CHECK_DIR)/floorplan.log; exit 1; }
	@grep -h "^CHECK" $(CHECK_DIR)/floorplan.log

# The same check on the final database, where the clk_core synchronizer pairs are held too.
# A metal-only change lists the spares that it connects in SPARES_USED.
SPARES_USED ?=
floorplan-check-final:
	@mkdir -p $(BACKEND_DIR)/checks
	@CHECK_DB=$(FINAL_DIR)/$(DESIGN).odb SPARE_LOG=$(FLOW_DIR)/6_spares.log SPARES_USED=$(SPARES_USED) $(LAYOUT) flow/check_floorplan.tcl \
	  > $(BACKEND_DIR)/checks/floorplan_final.log 2>&1 || { cat $(BACKEND_DIR)/checks/floorplan_final.log; exit 1; }
	@grep -h "^CHECK" $(BACKEND_DIR)/checks/floorplan_final.log

# PROJECT TESTBENCH
# The top-level testbench in tb/ is locked. The project's bench is a copy with
# bench/quesnel_afc_tb.patch applied, and every run of the bench takes the copy.
BENCH_COPY := build/bench/quesnel_afc_tb.sv
BENCH_PATCH := bench/quesnel_afc_tb.patch
BENCH_FILES = $(BENCH_COPY) $(CHECK_RTL)

# patch refuses to write through a symbolic link, and build/ may be one. The copy is patched in a
# folder of its own and moved into place at once, so that two makes never patch one file.
$(BENCH_COPY): tb/quesnel_afc_tb.sv $(BENCH_PATCH)
	@mkdir -p $(@D); work=$$(mktemp -d $(@D)/patch.XXXXXX); mkdir -p $$work/tb; \
	cp tb/quesnel_afc_tb.sv $$work/tb/; \
	patch -s -p1 -d $$(realpath $$work) < $(BENCH_PATCH) \
	  || { rm -rf $$work; echo "FAIL bench: $(BENCH_PATCH) does not apply"; exit 1; }; \
	mv $$work/tb/quesnel_afc_tb.sv $@ && rm -rf $$work

bench-copy: $(BENCH_COPY)
.PHONY: bench-copy

# CONTINUOUS INTEGRATION
# Three lanes side by side: sign-off's RTL checks at the speed grade (most of it the bench and the
# mutants) at -j 8; the bench probes, placement and the checks on it at -j 4; the model, the pilot
# correlator's unit bench and sign-off's bench at 1.0 GHz at -j 3. Each step's output is kept and
# printed in step order once the lanes end, and each step's sign-off runs write to folders of their
# own, since a run empties its folder.
CI_LANE_RTL := rtl_checks
CI_LANE_LAYOUT := bench_probes place equivalence early floorplan_check
CI_LANE_UNITS := model pilot_cuts rtl_checks_1000
CI_UNIT_CORES ?= 3
CI_STEPS := $(CI_LANE_RTL) $(CI_LANE_LAYOUT) $(CI_LANE_UNITS)
CI_LOGS := build/ci
CI_SIGNOFF_OUT := build/ci_signoff
CI_RTL_CORES ?= 8
.PHONY: $(addprefix ci_,$(CI_STEPS))
# The bench copy is made once, before the lanes that all take it.
ci: $(BENCH_COPY)
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/*.log $(CI_LOGS)/*.status; \
	run_lane() { \
	  cores=$$1; shift; \
	  for step in "$$@"; do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory ci_$$step SIGNOFF_OUT=$(CI_SIGNOFF_OUT) SIGNOFF_CORES=$$cores > $(CI_LOGS)/$$step.log 2>&1; \
	    then result=PASS; else result=FAIL; fi; \
	    echo "$$result $$(( $$(date +%s) - start ))" > $(CI_LOGS)/$$step.status; \
	  done; \
	}; \
	run_lane $(CI_RTL_CORES) $(CI_LANE_RTL) & lane=$$!; \
	run_lane $(CI_UNIT_CORES) $(CI_LANE_UNITS) & unit_lane=$$!; \
	run_lane $(SIGNOFF_CORES) $(CI_LANE_LAYOUT); \
	wait $$lane; wait $$unit_lane; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  cat $(CI_LOGS)/$$step.log 2>/dev/null || echo "no output"; \
	  result=FAIL; seconds=unknown; \
	  if [ -f $(CI_LOGS)/$$step.status ]; then read result seconds < $(CI_LOGS)/$$step.status; fi; \
	  if [ "$$result" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); result=FAIL; fi; \
	  echo "$$result $$step ($$seconds s)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci_rtl_checks: $(BENCH_COPY)
	signoff run $(SIGNOFF_CONFIG_1G2) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/rtl)
ci_rtl_checks_1000: $(BENCH_COPY)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/rtl_1000)
ci_bench_probes:
	$(MAKE) --no-print-directory -k bench-random-resets bench-pilot-loop bench-extra regs-file-unit regs-file-unit-bad
ci_model: design-1g2-check
	python3 -m unittest discover -s model
ci_place: place
	@cat $(FLOW_DIR)/reports/place_summary.rpt
ci_equivalence: equivalence
ci_early: early
ci_floorplan_check: floorplan_check
ci_pilot_cuts:
	$(MAKE) --no-print-directory -k pilot-cuts pilot-cuts-random

include flow/backend.mk
include flow/speed.mk
include flow/views.mk
include tests/resets.mk
include tests/pilot_loop.mk
include tests/regs_file.mk
include tests/revision.mk
include tests/periods.mk
include tests/cell_targets.mk
include tests/mutants/mutants.mk
include tests/pilot_cuts.mk
include tests/bench_extra.mk

# Every run of the bench needs the project's copy.
bench-random-resets bench-pilot-loop bench-periods bench-core-0833 bench-period-one: $(BENCH_COPY)

# SIGN-OFF
# The whole flow to GDS, then the final database signed off at both grades side by side with the
# project's own checks, then the flow's final timing against each sign-off; the verdict is last.
# Two sign-off runs at a time fit the machine's memory. Each run writes to a folder of its own,
# since a run empties its folder.
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_GRADES := $(DESIGN)_1g2:$(SIGNOFF_CONFIG_1G2):$(FLOW_TIMING) $(DESIGN):$(SIGNOFF_CONFIG):$(FLOW_TIMING_1000)
SIGNOFF_RUNS = $(or $(SIGNOFF_OUT),build)/signoff
TIMING_TOLERANCE_PS ?= 2
OWN_CHECKS := own-checks four-state scan-shift views views-check bench-random-resets bench-pilot-loop regs-file-unit regs-file-unit-bad \
  mutant-proofs mutant-proofs-bad revision-flip bench-periods floorplan-check-final design-1g2-check \
  clock-slew clock-slew-bad cell-targets-bad pilot-cuts pilot-cuts-random pilot-cuts-base bench-extra bench-extra-base

signoff: finish flow-timing flow-timing-1000 $(BENCH_COPY)
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; runs=""; \
	for grade in $(SIGNOFF_GRADES); do \
	  name=$${grade%%:*}; rest=$${grade#*:}; config=$${rest%%:*}; \
	  signoff run $$config -j $(SIGNOFF_CORES) --out $(SIGNOFF_RUNS)/$$name $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/$$name.log 2>&1 & runs="$$runs $$!"; \
	done; \
	$(MAKE) -k --no-print-directory $(OWN_CHECKS) SCAN_NETLIST=$(FINAL_DIR)/$(DESIGN).v SCAN_CHAINS=$(BACKEND_DIR)/1_scan_order.log \
	  > $(SIGNOFF_LOGS)/own_checks.log 2>&1 || status=1; \
	for run in $$runs; do wait $$run || status=1; done; \
	echo "== own checks"; cat $(SIGNOFF_LOGS)/own_checks.log; \
	for grade in $(SIGNOFF_GRADES); do \
	  name=$${grade%%:*}; rest=$${grade#*:}; timing=$${rest#*:}; eco=""; \
	  case $$name in $(DESIGN)_1g2) eco=$(BACKEND_DIR)/4_eco.log;; esac; \
	  echo "== flow's final timing against sign-off, $$name"; \
	  python3 flow/timing_correlation.py $$timing/scenes.txt $(SIGNOFF_RUNS)/$$name/report.json $(TIMING_TOLERANCE_PS) $$eco \
	    > $(SIGNOFF_LOGS)/timing_$$name.txt || status=1; \
	  cat $(SIGNOFF_LOGS)/timing_$$name.txt; \
	done; \
	for grade in $(SIGNOFF_GRADES); do \
	  name=$${grade%%:*}; echo "== sign-off, $$name"; cat $(SIGNOFF_LOGS)/$$name.log; \
	done; \
	if [ $$status -eq 0 ]; then echo "make signoff: sign-off at both grades and own checks passed"; \
	else echo "make signoff: FAILED"; fi; \
	exit $$status

# DESIGN DESCRIPTION OF THE SPEED GRADE
# design_1g2.json is generated from design.json, with clk_core's period and target at 0.833 ns.
design_1g2.json: design.json tests/periods/design_json.py
	python3 tests/periods/design_json.py design.json 0.833 "" > $@

design-1g2-check:
	@python3 tests/periods/design_json.py design.json 0.833 "" | cmp -s - design_1g2.json \
	  && echo "PASS design-1g2-check: design_1g2.json is design.json at clk_core 0.833 ns" \
	  || { echo "FAIL design-1g2-check: design_1g2.json differs from design.json at clk_core 0.833 ns (make design_1g2.json)"; exit 1; }

clean:
	rm -rf $(SYNTH_DIR) $(CHECK_DIR) build/equivalence
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.sum $(FLOW_DIR)/*.log $(FLOW_DIR)/*.time $(FLOW_DIR)/*.ok \
	  $(FLOW_DIR)/reports $(FLOW_DIR)/$(DESIGN).def $(FLOW_DIR)/$(DESIGN).v

FORCE:

# A step that fails leaves no output that a later make would take as built.
.DELETE_ON_ERROR:

# PICTURE
PICTURE_DEF ?= $(FLOW_DIR)/$(DESIGN).def
doc/layout.png: $(PICTURE_DEF) flow/picture.tcl
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=420 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > build/picture.log 2>&1
picture: doc/layout.png
.PHONY: picture
