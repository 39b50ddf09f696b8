include tools/tools.mk
include tools/checks.mk

DESIGN := quesnel_afc
PREFIX_OFFSETS ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.sv)) $(EXTRA_RTL)
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

SYNTH_DIR := build/synth
FLOW_DIR := build/flow
CHECK_DIR := build/check
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 4
SIGNOFF_OUT ?=

export SYNTH_DIR FLOW_DIR FUNC_SDC SHIFT_SDC PREFIX_OFFSETS SYNTH_THREADS
export RTL_FILES := $(RTL_FILES)
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

.PHONY: all synth floorplan place ci signoff equivalence early floorplan_check floorplan-check-final clean FORCE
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
$(SYNTH_DIR)/synth.sum: $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) FORCE
	$(sums)

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.sum
	@rm -rf $(SYNTH_DIR)/stages
	@start=$$(date +%s); \
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }; \
	echo "synthesis: $$(( $$(date +%s) - start )) s" | tee $(SYNTH_DIR)/synth.time
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# LAYOUT
FLOW_COMMON := flow/setup.tcl flow/config.tcl flow/rc.tcl $(LAYOUT_HOOK)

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
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/$(DESIGN).def -j $(SIGNOFF_CORES) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/early)

floorplan_check: place
	@mkdir -p $(CHECK_DIR)
	$(LAYOUT) flow/check_floorplan.tcl > $(CHECK_DIR)/floorplan.log 2>&1 || { cat $(CHECK_DIR)/floorplan.log; exit 1; }
	@grep -h "^CHECK" $(CHECK_DIR)/floorplan.log

# The same check on the final database, where the clk_core synchronizer pairs are held too.
floorplan-check-final:
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$(FINAL_DIR)/$(DESIGN).odb SPARE_LOG=$(FLOW_DIR)/6_spares.log $(LAYOUT) flow/check_floorplan.tcl \
	  > $(CHECK_DIR)/floorplan_final.log 2>&1 || { cat $(CHECK_DIR)/floorplan_final.log; exit 1; }
	@grep -h "^CHECK" $(CHECK_DIR)/floorplan_final.log

# CONTINUOUS INTEGRATION
# Two lanes side by side: sign-off's RTL checks (1,148 s at -j 4 in a rehearsal, most of it the
# bench and the mutants), at -j 8 since the other lane is done within five minutes, and the rest in
# order at -j 4. Each step's output is kept and printed in step order
# once both lanes end, and each lane's sign-off runs write to folders of their own, since a run
# empties its folder.
CI_LANE_RTL := rtl_checks
CI_LANE_LAYOUT := bench_probes model place equivalence early floorplan_check bench_core_0833
CI_STEPS := $(CI_LANE_RTL) $(CI_LANE_LAYOUT)
CI_LOGS := build/ci
CI_SIGNOFF_OUT := build/ci_signoff
CI_RTL_CORES ?= 8
.PHONY: $(addprefix ci_,$(CI_STEPS))
ci:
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
	run_lane $(SIGNOFF_CORES) $(CI_LANE_LAYOUT); \
	wait $$lane; \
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

ci_rtl_checks:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/rtl)
ci_bench_probes:
	$(MAKE) --no-print-directory -k bench-random-resets bench-pilot-loop regs-file-unit regs-file-unit-bad
ci_model:
	python3 -m unittest discover -s model
ci_place: place
	@cat $(FLOW_DIR)/reports/place_summary.rpt
ci_equivalence: equivalence
ci_early: early
ci_floorplan_check: floorplan_check
ci_bench_core_0833: bench-core-0833

include flow/backend.mk
include flow/speed.mk
include flow/views.mk
include tests/resets.mk
include tests/pilot_loop.mk
include tests/regs_file.mk
include tests/revision.mk
include tests/periods.mk
include tests/mutants/mutants.mk

# SIGN-OFF
# The whole flow to GDS, sign-off beside the project's own checks, then the flow's final timing
# against sign-off's in every scene; the verdict is last.
SIGNOFF_ARGS ?=
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_REPORT = $(or $(SIGNOFF_OUT),build/signoff)/$(if $(SIGNOFF_OUT),signoff,$(DESIGN))/report.json
TIMING_TOLERANCE_PS ?= 2
OWN_CHECKS := own-checks four-state scan-shift views views-check bench-random-resets bench-pilot-loop regs-file-unit regs-file-unit-bad \
  mutant-proofs mutant-proofs-bad revision-flip bench-periods floorplan-check-final
signoff: finish flow-timing
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(if $(SIGNOFF_OUT),--out $(SIGNOFF_OUT)/signoff) $(SIGNOFF_ARGS) \
	  > $(SIGNOFF_LOGS)/$(DESIGN).log 2>&1 & run=$$!; \
	$(MAKE) -k --no-print-directory $(OWN_CHECKS) SCAN_NETLIST=$(FINAL_DIR)/$(DESIGN).v SCAN_CHAINS=$(BACKEND_DIR)/1_scan_order.log \
	  > $(SIGNOFF_LOGS)/own_checks.log 2>&1 || status=1; \
	echo "== own checks"; cat $(SIGNOFF_LOGS)/own_checks.log; \
	wait $$run || status=1; \
	echo "== flow's final timing against sign-off"; \
	python3 flow/timing_correlation.py $(FLOW_TIMING)/scenes.txt $(SIGNOFF_REPORT) $(TIMING_TOLERANCE_PS) $(BACKEND_DIR)/4_eco.log \
	  > $(SIGNOFF_LOGS)/timing.txt || status=1; \
	cat $(SIGNOFF_LOGS)/timing.txt; \
	echo "== sign-off"; cat $(SIGNOFF_LOGS)/$(DESIGN).log; \
	if [ $$status -eq 0 ]; then echo "make signoff: sign-off and own checks passed"; else echo "make signoff: FAILED"; fi; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(CHECK_DIR) build/equivalence
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.sum $(FLOW_DIR)/*.log $(FLOW_DIR)/*.time $(FLOW_DIR)/*.ok \
	  $(FLOW_DIR)/reports $(FLOW_DIR)/$(DESIGN).def $(FLOW_DIR)/$(DESIGN).v

FORCE:

# PICTURE
PICTURE_DEF ?= $(FLOW_DIR)/$(DESIGN).def
doc/layout.png: $(PICTURE_DEF) flow/picture.tcl
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=420 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > build/picture.log 2>&1
picture: doc/layout.png
.PHONY: picture
