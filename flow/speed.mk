# 1.2 GHZ SPEED GRADE
# The netlist synthesized at 1.0 GHz, placed again with clk_core at 833 ps in a folder of its own.
# Nothing is resynthesized: the speed grade's SDC only sets the period and reads the functional one.
SPEED_DIR := build/speed_1g2
SPEED_SDC := constraints/func_1g2.sdc
SPEED_STEPS := 1_floorplan:floorplan 2_scan_swap:scan_swap 3_macros:macros 4_pins:pins 5_grid:grid \
  6_global_place:global_place 6_spares:spares 7_scan_stitch:scan_stitch 8_place:place
SPEED_SCRIPTS := $(foreach step,$(SPEED_STEPS),flow/$(lastword $(subst :, ,$(step))).tcl) flow/units.tcl flow/scan.tcl

.PHONY: speed-place speed-paths

$(SPEED_DIR)/8_place.odb: $(SYNTH_NETLIST) $(SPEED_SCRIPTS) $(FLOW_COMMON) $(SPEED_SDC) $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(SPEED_DIR)
	@for step in $(SPEED_STEPS); do \
	  name=$${step%:*}; script=$${step#*:}; start=$$(date +%s); \
	  FLOW_DIR=$(SPEED_DIR) FUNC_SDC=$(SPEED_SDC) $(LAYOUT) flow/$$script.tcl > $(SPEED_DIR)/$$name.log 2>&1 \
	    || { tail -20 $(SPEED_DIR)/$$name.log; exit 1; }; \
	  $(UNMATCHED_CONSTRAINT) $(SPEED_DIR)/$$name.log || exit 1; \
	  echo "speed grade $$name: $$(( $$(date +%s) - start )) s"; \
	done
	@FLOW_DIR=$(SPEED_DIR) FUNC_SDC=$(SPEED_SDC) MODE=func $(LAYOUT) flow/check_constraints.tcl > $(SPEED_DIR)/constraints_func.log 2>&1 \
	  || { tail -20 $(SPEED_DIR)/constraints_func.log; exit 1; }

speed-place: $(SPEED_DIR)/8_place.odb

# PATHS BY CLASS
# A database timed at SS at 833 ps, at 833 ps with SLVT on every cell below each margin of
# SPEED_SLVT_MARGINS, and at 1,000 ps, and every failing end sorted into a class by its start and
# end. SPEED_PATHS_DB is a placed database (ideal clocks, wire estimates) or a final DEF (built tree),
# which is read with the extraction and clock gate views that the flow's final timing left in
# SPEED_PATHS_TIMING. A final DEF also gets its synchronizer pairs at both periods and its hold in
# both modes at SS and FF, before and after the swap of the first margin.
SPEED_PATHS_DB ?= $(SPEED_DIR)/8_place.odb
SPEED_PATHS_TIMING ?= $(FLOW_TIMING)/run
SPEED_SLVT_MARGINS ?= 0
SPEED_PATHS_FINAL := $(filter %.def,$(SPEED_PATHS_DB))
SPEED_PATHS ?= $(SPEED_DIR)/paths_$(if $(SPEED_PATHS_FINAL),final,placed)
SPEED_MARGIN := $(firstword $(SPEED_SLVT_MARGINS))
SPEED_HOLD_SCENES := $(if $(SPEED_PATHS_FINAL),func_SS func_FF shift_SS shift_FF)
SPEED_PATHS_INPUTS := $(SPEED_PATHS_DB) flow/speed_paths.tcl $(SPEED_SDC) $(FUNC_SDC) $(FUNC_SDC_1000) $(SHIFT_SDC)
SPEED_PATHS_RUN = $(if $(SPEED_PATHS_FINAL),PATHS_DEF=$(SPEED_PATHS_DB) PATHS_TIMING=$(SPEED_PATHS_TIMING) $(TIMER), \
  FLOW_DIR=$(patsubst %/,%,$(dir $(SPEED_PATHS_DB))) $(LAYOUT)) flow/speed_paths.tcl > $@.run 2>&1 \
  || { tail -20 $@.run; echo "FAIL speed paths: $(@F)"; exit 1; }; mv $@.run $@

$(SPEED_PATHS)/1000.log: $(SPEED_PATHS_INPUTS)
	@mkdir -p $(@D)
	@FUNC_SDC=$(FUNC_SDC_1000) PATHS_OUT=$(SPEED_PATHS)/1000 $(SPEED_PATHS_RUN)

$(SPEED_PATHS)/m%.log: $(SPEED_PATHS_INPUTS)
	@mkdir -p $(@D)
	@FUNC_SDC=$(SPEED_SDC) PATHS_SLVT=$* PATHS_OUT=$(SPEED_PATHS)/m$* $(SPEED_PATHS_RUN)

# A scene's hold, with the cells that the first margin swapped at SS.
$(SPEED_PATHS)/hold_%.log: $(SPEED_PATHS)/m$(SPEED_MARGIN).log
	@FUNC_SDC=$(SPEED_SDC) PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_CORNER=$(word 2,$(subst _, ,$*)) \
	  PATHS_SWAP=$(SPEED_PATHS)/m$(SPEED_MARGIN).swap PATHS_OUT=$(SPEED_PATHS)/$* $(SPEED_PATHS_RUN)

$(SPEED_PATHS)/classes.txt: $(SPEED_PATHS)/1000.log $(foreach margin,$(SPEED_SLVT_MARGINS),$(SPEED_PATHS)/m$(margin).log) \
    $(foreach scene,$(SPEED_HOLD_SCENES),$(SPEED_PATHS)/hold_$(scene).log) flow/speed_classes.py
	@for result in m$(SPEED_MARGIN).classes m$(SPEED_MARGIN).slvt.classes 1000.classes \
	    $(if $(SPEED_PATHS_FINAL),1000.synchronizers m$(SPEED_MARGIN).synchronizers); do \
	  test -s $(SPEED_PATHS)/$$result || { echo "FAIL speed paths: no $$result"; exit 1; }; \
	done
	@# A database on which no end fails has no failing cones, and its list is empty.
	@test -f $(SPEED_PATHS)/m$(SPEED_MARGIN).cones || { echo "FAIL speed paths: no m$(SPEED_MARGIN).cones"; exit 1; }
	@echo "speed paths: $(SPEED_PATHS_DB)" > $@
	@for margin in $(SPEED_SLVT_MARGINS); do grep -h "^speed paths:" $(SPEED_PATHS)/m$$margin.log; done >> $@
	@python3 flow/speed_classes.py $(SPEED_PATHS)/m$(SPEED_MARGIN).classes $(SPEED_PATHS)/1000.classes \
	  $(SPEED_PATHS)/m$(SPEED_MARGIN).slvt.classes $(SPEED_PATHS)/m$(SPEED_MARGIN).cones \
	  $(foreach margin,$(wordlist 2,9,$(SPEED_SLVT_MARGINS)),$(SPEED_PATHS)/m$(margin).slvt.classes) >> $@
	@for scene in $(SPEED_HOLD_SCENES); do grep -h "^speed hold" $(SPEED_PATHS)/hold_$$scene.log; done >> $@
	@if [ -n "$(SPEED_PATHS_FINAL)" ]; then \
	  echo; echo "Synchronizer pairs at SS: clock, distance (um), path between the stages, slack at 1,000 and 833 ps"; \
	  paste $(SPEED_PATHS)/1000.synchronizers $(SPEED_PATHS)/m$(SPEED_MARGIN).synchronizers | cut -f 1-5,10 | sort; \
	fi >> $@
	@cat $@

# make speed-paths -j 2 runs two sessions at a time.
speed-paths: $(SPEED_PATHS)/classes.txt
