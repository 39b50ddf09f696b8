# BACK END
# Clock tree to GDS, from the placed database, one saved database a stage.
BACKEND_DIR ?= build/backend
PLACED_DB ?= $(FLOW_DIR)/8_place.odb
ROUTED_DB ?= $(BACKEND_DIR)/4_hold_fix.odb
BACKEND_SIGNOFF_CONFIG ?= $(SIGNOFF_CONFIG)
BACKEND_COMMON := flow/corners.tcl flow/clock_sinks.tcl flow/config.tcl flow/rc.tcl $(FUNC_SDC_1000) $(LAYOUT_HOOK)
FINAL_DIR := $(BACKEND_DIR)/final
export BACKEND_DIR ROUTED_DB

.PHONY: cts route eco hold-fix finish flow-timing flow-timing-1000 clock-slew clock-slew-bad signoff-run own-checks

# stage log name, script
define backend_stage
	@mkdir -p $(BACKEND_DIR)
	@start=$$(date +%s); \
	$(LAYOUT) flow/$(2).tcl > $(BACKEND_DIR)/$(1).log 2>&1 || { tail -20 $(BACKEND_DIR)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(BACKEND_DIR)/$(1).time
endef

# A stage runs again only when the content of its inputs changes (the .sum files, as in the front end).
define backend_step
$(BACKEND_DIR)/$(1).sum: flow/$(2).tcl $(BACKEND_COMMON) $(3) FORCE
	$$(sums)

$(4): $(BACKEND_DIR)/$(1).sum
	$$(call backend_stage,$(1),$(2))
endef

$(BACKEND_DIR)/0_place.sum: $(PLACED_DB) FORCE
	$(sums)

$(BACKEND_DIR)/0_place.odb: $(BACKEND_DIR)/0_place.sum
	cp $(PLACED_DB) $@

$(eval $(call backend_step,1_cts,cts,$(BACKEND_DIR)/0_place.odb flow/setup.tcl $(FUNC_SDC),$(BACKEND_DIR)/1_cts.odb))
$(eval $(call backend_step,1_scan_order,scan_order,$(BACKEND_DIR)/1_cts.odb flow/scan.tcl $(FUNC_SDC),$(BACKEND_DIR)/1_scan_order.odb))
$(eval $(call backend_step,2_post_cts,post_cts,$(BACKEND_DIR)/1_scan_order.odb $(FUNC_SDC) $(SHIFT_SDC) flow/repair_margins.tcl,$(BACKEND_DIR)/2_post_cts.odb))
$(eval $(call backend_step,3_route,route,$(BACKEND_DIR)/2_post_cts.odb,$(BACKEND_DIR)/3_route.odb))
$(eval $(call backend_step,4_eco,eco,$(BACKEND_DIR)/3_route.odb $(SHIFT_SDC) flow/hold_trim.tcl flow/repair_margins.tcl,$(BACKEND_DIR)/4_eco.odb))

# TIMING AS SIGN-OFF READS IT
# The layout tool's own extraction and timer read the worst hold up to 11 ps off sign-off's (plan,
# section Timing of the ECO). A DEF is therefore extracted by OpenROAD and each scene timed in a
# session of one corner, with the parasitics read ahead of the SDC and the clock gates' views
# without their when conditions. $(1) is the DEF, $(2) the output folder; every end under the hold
# margin in any scene is listed in $(2)/short.txt, one line an end with its worst hold and setup.
TIMER := openroad -no_splash -threads 2 -exit
TIMING_SCENES := func_SS func_TT func_FF shift_SS shift_TT shift_FF
HOLD_MARGIN_PS ?= 5.0
HOLD_FIX_MARGIN_PS ?= 5.5
HOLD_FIX_ROUNDS ?= 3
TIMING_SCRIPTS := flow/timing_extract.tcl flow/timing_scene.tcl flow/config.tcl $(FUNC_SDC) $(FUNC_SDC_1000) $(SHIFT_SDC)

define flow_timing
mkdir -p $(2); \
TIMING_DEF=$(1) TIMING_SPEF=$(2)/$(DESIGN).spef $(TIMER) flow/timing_extract.tcl > $(2)/extract.log 2>&1 \
  || { tail -20 $(2)/extract.log; echo "FAIL timing: extraction of $(1) stopped"; exit 1; }; \
for scene in $(TIMING_SCENES); do \
  TIMING_SCENE="$$(echo $$scene | tr _ ' ')" TIMING_DEF=$(1) TIMING_SPEF=$(2)/$(DESIGN).spef TIMING_OUT=$(2) \
    TIMING_HOLD_MARGIN=$(HOLD_FIX_MARGIN_PS) $(TIMER) flow/timing_scene.tcl > $(2)/$$scene.log 2>&1 & \
done; \
wait; \
for scene in $(TIMING_SCENES); do \
  grep -h "^scene" $(2)/$$scene.log || { tail -5 $(2)/$$scene.log; echo "FAIL timing: no result for $$scene"; exit 1; }; \
  test -f $(2)/$${scene}_short.txt || { echo "FAIL timing: no list of short ends for $$scene"; exit 1; }; \
done > $(2)/scenes.txt; \
cat $(2)/*_short.txt | awk '{ if (!($$1 in hold) || $$2 < hold[$$1]) hold[$$1] = $$2; \
  setup_slack = ($$3 == "none") ? 1e9 : $$3; if (!($$1 in setup) || setup_slack < setup[$$1]) setup[$$1] = setup_slack } \
  END { for (end in hold) print end, hold[end], (setup[end] == 1e9 ? "none" : setup[end]) }' | sort > $(2)/short.txt
endef

# HOLD FIX
# The last hold repair reads the routed database as sign-off does: each end under the margin gets a
# buffer on its data pin, placed and routed incrementally, and the layout is timed again, for up to
# three rounds. The stage fails if an end is still short.
HOLD_FIX_DIR := $(BACKEND_DIR)/hold_fix

$(BACKEND_DIR)/4_hold_fix.sum: flow/hold_fix.tcl $(BACKEND_COMMON) $(TIMING_SCRIPTS) $(BACKEND_DIR)/4_eco.odb FORCE
	$(sums)

$(BACKEND_DIR)/4_hold_fix.odb: $(BACKEND_DIR)/4_hold_fix.sum
	@start=$$(date +%s); rm -rf $(HOLD_FIX_DIR); mkdir -p $(HOLD_FIX_DIR); \
	HOLD_IN=$(BACKEND_DIR)/4_eco.odb HOLD_OUT=$(HOLD_FIX_DIR)/round_0.odb $(LAYOUT) flow/hold_fix.tcl > $(HOLD_FIX_DIR)/round_0.log 2>&1 \
	  || { tail -20 $(HOLD_FIX_DIR)/round_0.log; exit 1; }; \
	round=0; \
	while :; do \
	  $(call flow_timing,$(HOLD_FIX_DIR)/round_$$round.def,$(HOLD_FIX_DIR)/timing_$$round); \
	  sed "s/^/hold fix round $$round: /" $(HOLD_FIX_DIR)/timing_$$round/scenes.txt; \
	  if [ ! -s $(HOLD_FIX_DIR)/timing_$$round/short.txt ]; then break; fi; \
	  if [ $$round -ge $(HOLD_FIX_ROUNDS) ]; then \
	    echo "FAIL hold fix: $$(wc -l < $(HOLD_FIX_DIR)/timing_$$round/short.txt) ends under $(HOLD_FIX_MARGIN_PS) ps after $$round rounds"; \
	    cat $(HOLD_FIX_DIR)/timing_$$round/short.txt; exit 1; \
	  fi; \
	  next=$$((round + 1)); \
	  HOLD_IN=$(HOLD_FIX_DIR)/round_$$round.odb HOLD_ENDS=$(HOLD_FIX_DIR)/timing_$$round/short.txt HOLD_OUT=$(HOLD_FIX_DIR)/round_$$next.odb \
	    $(LAYOUT) flow/hold_fix.tcl > $(HOLD_FIX_DIR)/round_$$next.log 2>&1 || { tail -20 $(HOLD_FIX_DIR)/round_$$next.log; exit 1; }; \
	  grep -h "^hold fix: [0-9]" $(HOLD_FIX_DIR)/round_$$next.log; \
	  round=$$next; \
	done; \
	cp $(HOLD_FIX_DIR)/round_$$round.odb $@; \
	echo "4_hold_fix: $$round rounds, $$(( $$(date +%s) - start )) s" | tee $(BACKEND_DIR)/4_hold_fix.time

$(eval $(call backend_step,5_finish,finish,$(ROUTED_DB) flow/merge_gds.py,$(FINAL_DIR)/$(DESIGN).gds))

# FLOW'S FINAL TIMING
# The final DEF timed as above. It fails on any scene with negative setup or with hold under the
# margin, and make signoff sets its figures beside sign-off's.
FLOW_TIMING := $(BACKEND_DIR)/timing

$(FLOW_TIMING)/timing.sum: $(FINAL_DIR)/$(DESIGN).gds $(TIMING_SCRIPTS) FORCE
	$(sums)

$(FLOW_TIMING)/scenes.txt: $(FLOW_TIMING)/timing.sum
	@rm -f $@; $(call flow_timing,$(FINAL_DIR)/$(DESIGN).def,$(FLOW_TIMING)/run)
	@cat $(FLOW_TIMING)/run/scenes.txt
	@awk -v margin=$(HOLD_MARGIN_PS) '{ if ($$5 < 0 || $$7 < margin) { print "FAIL flow timing: " $$2 " " $$3 " setup " $$5 " hold " $$7 " ps"; bad = 1 } } \
	  END { exit bad }' $(FLOW_TIMING)/run/scenes.txt
	@cp $(FLOW_TIMING)/run/scenes.txt $@

flow-timing: $(FLOW_TIMING)/scenes.txt

# The same database at 1.0 GHz, which sign-off judges as well.
FLOW_TIMING_1000 := $(BACKEND_DIR)/timing_1000

$(FLOW_TIMING_1000)/timing.sum: $(FINAL_DIR)/$(DESIGN).gds $(TIMING_SCRIPTS) FORCE
	$(sums)

$(FLOW_TIMING_1000)/scenes.txt: $(FLOW_TIMING_1000)/timing.sum
	@rm -f $@; export FUNC_SDC=$(FUNC_SDC_1000); $(call flow_timing,$(FINAL_DIR)/$(DESIGN).def,$(FLOW_TIMING_1000)/run)
	@cat $(FLOW_TIMING_1000)/run/scenes.txt
	@awk -v margin=$(HOLD_MARGIN_PS) '{ if ($$5 < 0 || $$7 < margin) { print "FAIL flow timing at 1.0 GHz: " $$2 " " $$3 " setup " $$5 " hold " $$7 " ps"; bad = 1 } } \
	  END { exit bad }' $(FLOW_TIMING_1000)/run/scenes.txt
	@cp $(FLOW_TIMING_1000)/run/scenes.txt $@

flow-timing-1000: $(FLOW_TIMING_1000)/scenes.txt

# CLOCK SLEW
# Every pin of every clock tree in every scene, on the final DEF and the flow's extraction, held to
# CLOCK_SLEW_LIMIT_PS. Each scene is read by the layout tool in a session of its own, all six side
# by side. $(1) is the DEF, $(2) the SPEF and $(3) the output folder. A scene passes only on its
# own PASS line and exit 0.
CLOCK_SLEW_DIR ?= $(BACKEND_DIR)/clock_slew
CLOCK_SLEW_LIMIT_PS ?= 170

define clock_slew
mkdir -p $(3); rm -f $(3)/*.log $(3)/*.status; \
for scene in $(TIMING_SCENES); do \
  mode=$${scene%_*}; corner=$${scene#*_}; sdc=$(FUNC_SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
  { SLEW_SCENE=$$scene SLEW_CORNER=$$corner SLEW_DEF=$(1) SLEW_SPEF=$(2) SLEW_SDC=$$sdc SLEW_LIMIT=$(CLOCK_SLEW_LIMIT_PS) \
      $(LAYOUT) flow/clock_slew_report.tcl > $(3)/$$scene.log 2>&1; echo $$? > $(3)/$$scene.status; } & \
done; \
wait; \
failed=0; \
for scene in $(TIMING_SCENES); do \
  grep -h "^clock slew\|^pins\|^worst\|^over\|^unread" $(3)/$$scene.log; \
  if [ "$$(cat $(3)/$$scene.status)" = 0 ] && grep -q "^PASS clock-slew $$scene:" $(3)/$$scene.log; then \
    grep -h "^PASS clock-slew" $(3)/$$scene.log; \
  else \
    failed=$$((failed + 1)); \
    grep -h "^FAIL clock-slew" $(3)/$$scene.log \
      || { tail -5 $(3)/$$scene.log; echo "FAIL clock-slew $$scene: no result, exit $$(cat $(3)/$$scene.status), see $(3)/$$scene.log"; }; \
  fi; \
done; \
if [ $$failed -eq 0 ]; then \
  echo "PASS clock-slew: every clock tree pin within $(CLOCK_SLEW_LIMIT_PS) ps in $(words $(TIMING_SCENES)) scenes on $(1)"; \
else \
  echo "FAIL clock-slew: $$failed of $(words $(TIMING_SCENES)) scenes failed on $(1)"; \
fi; \
test $$failed -eq 0
endef

clock-slew: $(FLOW_TIMING)/scenes.txt
	@$(call clock_slew,$(FINAL_DIR)/$(DESIGN).def,$(FLOW_TIMING)/run/$(DESIGN).spef,$(CLOCK_SLEW_DIR))

# One tree buffer of a copy of the final DEF, the one with the most clock loads, is swapped for the
# two-fold drive of its kind. The check must fail on the copy and name that buffer's output net.
CLOCK_SLEW_BAD_DIR ?= $(BACKEND_DIR)/clock_slew_bad
clock-slew-bad: $(FLOW_TIMING)/scenes.txt
	@rm -rf $(CLOCK_SLEW_BAD_DIR); mkdir -p $(CLOCK_SLEW_BAD_DIR)
	@WEAK_DEF_IN=$(FINAL_DIR)/$(DESIGN).def WEAK_DEF_OUT=$(CLOCK_SLEW_BAD_DIR)/$(DESIGN).def $(LAYOUT) tests/clock_slew/weak_buffer.tcl \
	  > $(CLOCK_SLEW_BAD_DIR)/weak_buffer.log 2>&1 \
	  || { tail -5 $(CLOCK_SLEW_BAD_DIR)/weak_buffer.log; echo "FAIL clock-slew-bad: no weakened copy, see $(CLOCK_SLEW_BAD_DIR)/weak_buffer.log"; exit 1; }
	@line=$$(grep -h "^weakened" $(CLOCK_SLEW_BAD_DIR)/weak_buffer.log); \
	pin=$$(echo "$$line" | sed -n 's/.* output pin \([^ ]*\) on net .*/\1/p'); \
	net=$$(echo "$$line" | sed -n 's/.* on net \([^ ]*\) with .*/\1/p'); \
	test -n "$$pin" && test -n "$$net" || { echo "FAIL clock-slew-bad: no weakened buffer named in $(CLOCK_SLEW_BAD_DIR)/weak_buffer.log"; exit 1; }; \
	{ $(call clock_slew,$(CLOCK_SLEW_BAD_DIR)/$(DESIGN).def,$(FLOW_TIMING)/run/$(DESIGN).spef,$(CLOCK_SLEW_BAD_DIR)/scenes); } \
	  > $(CLOCK_SLEW_BAD_DIR)/clock_slew.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^FAIL clock-slew:" $(CLOCK_SLEW_BAD_DIR)/clock_slew.log \
	   && grep -F "over limit" $(CLOCK_SLEW_BAD_DIR)/clock_slew.log | grep -F " at $$pin (" | grep -qF " on net $$net"; then \
	  echo "PASS clock-slew-bad: the check fails in $$(grep -c '^FAIL clock-slew ' $(CLOCK_SLEW_BAD_DIR)/clock_slew.log) scenes and names $$net ($$line)"; \
	else \
	  echo "FAIL clock-slew-bad: the check did not fail on $$net as expected: exit $$status, see $(CLOCK_SLEW_BAD_DIR)/clock_slew.log"; exit 1; \
	fi

cts: $(BACKEND_DIR)/2_post_cts.odb
route: $(BACKEND_DIR)/3_route.odb
eco: $(BACKEND_DIR)/4_eco.odb
hold-fix: $(BACKEND_DIR)/4_hold_fix.odb
finish: $(FINAL_DIR)/$(DESIGN).gds

# One whole sign-off run takes over 20 minutes and up to 36 GB: run nothing heavy beside it.
signoff-run: finish $(SYNTH_NETLIST)
	signoff run $(BACKEND_SIGNOFF_CONFIG) --out $(BACKEND_DIR)/signoff -j $(SIGNOFF_CORES)

# OWN CHECKS
# Targets that sign-off does not measure, read from the final database.
CHECK_DB ?= $(FINAL_DIR)/$(DESIGN).odb
own-checks:
	@test -f $(CHECK_DB) || { echo "FAIL own-checks: $(CHECK_DB) is missing"; exit 1; }
	@mkdir -p $(BACKEND_DIR)/checks
	@failed=0; \
	for check in clock_targets cell_targets hold_buffers; do \
	  CHECK_DB=$(CHECK_DB) CHECK_OUT=$(BACKEND_DIR)/checks $(LAYOUT) signoff/checks/$$check.tcl > $(BACKEND_DIR)/checks/$$check.log 2>&1 || failed=1; \
	  grep -h "^CHECK" $(BACKEND_DIR)/checks/$$check.log || { echo "FAIL $$check: no result, see $(BACKEND_DIR)/checks/$$check.log"; failed=1; }; \
	done; \
	test $$failed -eq 0
