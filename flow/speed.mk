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
# The placed speed grade timed at SS with ideal clocks, at 833 ps, at 833 ps with SLVT on every
# failing cell, and at 1,000 ps, and every failing end sorted into a class by its start and end.
SPEED_PATHS := $(SPEED_DIR)/paths

$(SPEED_PATHS)/classes.txt: $(SPEED_DIR)/8_place.odb flow/speed_paths.tcl flow/speed_classes.py $(SPEED_SDC) $(FUNC_SDC)
	@mkdir -p $(SPEED_PATHS)
	@rm -f $(SPEED_PATHS)/*.classes $(SPEED_PATHS)/*.cones
	@FLOW_DIR=$(SPEED_DIR) FUNC_SDC=$(SPEED_SDC) PATHS_OUT=$(SPEED_PATHS)/833 PATHS_SLVT=0 \
	  $(LAYOUT) flow/speed_paths.tcl > $(SPEED_PATHS)/833.log 2>&1 & \
	FLOW_DIR=$(SPEED_DIR) PATHS_OUT=$(SPEED_PATHS)/1000 $(LAYOUT) flow/speed_paths.tcl > $(SPEED_PATHS)/1000.log 2>&1; \
	wait; \
	for result in 833.classes 833.slvt.classes 833.cones 1000.classes; do \
	  test -s $(SPEED_PATHS)/$$result || { echo "FAIL speed paths: no $$result"; exit 1; }; \
	done
	@grep -h "^speed paths:" $(SPEED_PATHS)/833.log > $@
	@python3 flow/speed_classes.py $(SPEED_PATHS)/833.classes $(SPEED_PATHS)/1000.classes \
	  $(SPEED_PATHS)/833.slvt.classes $(SPEED_PATHS)/833.cones >> $@
	@cat $@

speed-paths: $(SPEED_PATHS)/classes.txt
