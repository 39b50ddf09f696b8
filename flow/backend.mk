# BACK END
# Clock tree to GDS, from the placed database, one saved database a stage.
BACKEND_DIR ?= build/backend
PLACED_DB ?= $(FLOW_DIR)/8_place.odb
ROUTED_DB ?= $(BACKEND_DIR)/4_eco.odb
BACKEND_SIGNOFF_CONFIG ?= $(SIGNOFF_CONFIG)
BACKEND_COMMON := flow/corners.tcl flow/clock_sinks.tcl flow/config.tcl flow/rc.tcl $(LAYOUT_HOOK)
FINAL_DIR := $(BACKEND_DIR)/final
export BACKEND_DIR ROUTED_DB

.PHONY: cts route eco finish signoff-run own-checks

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
$(eval $(call backend_step,2_post_cts,post_cts,$(BACKEND_DIR)/1_scan_order.odb $(FUNC_SDC) $(SHIFT_SDC),$(BACKEND_DIR)/2_post_cts.odb))
$(eval $(call backend_step,3_route,route,$(BACKEND_DIR)/2_post_cts.odb,$(BACKEND_DIR)/3_route.odb))
$(eval $(call backend_step,4_eco,eco,$(BACKEND_DIR)/3_route.odb $(SHIFT_SDC) flow/hold_trim.tcl,$(BACKEND_DIR)/4_eco.odb))
$(eval $(call backend_step,5_finish,finish,$(ROUTED_DB) flow/merge_gds.py,$(FINAL_DIR)/$(DESIGN).gds))

cts: $(BACKEND_DIR)/2_post_cts.odb
route: $(BACKEND_DIR)/3_route.odb
eco: $(BACKEND_DIR)/4_eco.odb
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
