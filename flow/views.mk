# BLOCK VIEWS
# What a top needs of the block, written from the final database. Each corner's timing model and
# parasitics come from a session of their own.
VIEWS_DIR ?= $(BACKEND_DIR)/views
VIEWS_DB ?= $(FINAL_DIR)/$(DESIGN).odb
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_CORNERS := SS TT FF
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_COMMON := flow/config.tcl flow/rc.tcl $(LAYOUT_HOOK)
export VIEWS_DIR VIEWS_DB

# The one layout is signed off at both speed grades, so the functional constraints go out once for
# each grade, named after its SDC: $(DESIGN)_func.sdc has clk_core at 1.0 ns (constraints/func.sdc)
# and $(DESIGN)_func_1g2.sdc has it at 0.833 ns (constraints/func_1g2.sdc). With
# $(DESIGN)_shift.sdc they are the committed constraints of each mode as the layout tool writes them
# for the block's ports on the routed tree, every port budget counting from the register that the
# SDC picked as the mean clock arrival (its -reference_pin).
VIEWS_GRADE_SDCS := constraints/func.sdc constraints/func_1g2.sdc
VIEWS_GRADES := $(basename $(notdir $(VIEWS_GRADE_SDCS)))
VIEWS_SDCS := $(foreach mode,$(VIEWS_GRADES) shift,_$(mode).sdc)
VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v _power.v $(VIEWS_SDCS) \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: views views-check

# log name, script, environment
define views_session
	@mkdir -p $(VIEWS_LOGS)
	@start=$$(date +%s); \
	$(3) $(LAYOUT) flow/$(2).tcl > $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -20 $(VIEWS_LOGS)/$(1).log; exit 1; }; \
	$(UNMATCHED_CONSTRAINT) $(VIEWS_LOGS)/$(1).log || exit 1; \
	echo "views $(1): $$(( $$(date +%s) - start )) s" | tee $(VIEWS_LOGS)/$(1).time
endef

# LAYOUT
# The final stage writes the database and then the GDS, so both are current once the GDS is.
$(VIEWS_DB): $(VIEWS_GDS)

$(VIEWS_LOGS)/gds.sum: $(VIEWS_GDS) FORCE
	$(sums)

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_LOGS)/gds.sum
	cp $(VIEWS_GDS) $@

# ABSTRACT, NETLISTS AND CONSTRAINTS
$(VIEWS_LOGS)/block.sum: $(VIEWS_DB) flow/views_block.tcl flow/corners.tcl $(VIEWS_COMMON) $(VIEWS_GRADE_SDCS) $(SHIFT_SDC) FORCE
	$(sums)

$(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v _power.v $(VIEWS_SDCS)) &: $(VIEWS_LOGS)/block.sum
	$(call views_session,block,views_block,VIEWS_GRADE_SDCS="$(VIEWS_GRADE_SDCS)")

# TIMING MODELS AND PARASITICS
# The models take func.sdc without its driving cells, so that no arc counts the clock port's
# driver, since the top drives that pin with its own tree. func_1g2.sdc sources func.sdc from its
# own folder, so the filter would not reach its driving cells.
# One model a corner serves both grades. Its arcs, clock tree delays and least periods come from
# the block's own paths, and the port budgets and the bounds that follow the clk_core period stay
# out of it. Models written from func_1g2.sdc were the same byte for byte at SS and TT, and at FF
# only clk_core's least period moved, by 0.0001 ps. views-check reads the models back at both grades.
$(VIEWS_LOGS)/model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

define views_corner
$(VIEWS_LOGS)/$(1).sum: $(VIEWS_DB) flow/views.tcl $(VIEWS_COMMON) $(VIEWS_LOGS)/model.sdc FORCE
	$$(sums)

$(VIEWS_DIR)/$(DESIGN)_$(1).lib $(VIEWS_DIR)/$(DESIGN)_$(1).spef &: $(VIEWS_LOGS)/$(1).sum
	$$(call views_session,$(1),views,VIEWS_CORNER=$(1) VIEWS_SDC=$(VIEWS_LOGS)/model.sdc)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

views: $(VIEWS)
	@failed=0; \
	for view in $(VIEWS); do \
	  test -s $$view || { echo "FAIL views: $$view is missing or empty"; failed=1; }; \
	done; \
	for supply in "VDD POWER" "VSS GROUND"; do \
	  set -- $$supply; \
	  grep -A2 "^  PIN $$1$$" $(VIEWS_DIR)/$(DESIGN).lef | grep -q "USE $$2 ;" || { echo "FAIL views: the abstract has no $$1 pin"; failed=1; }; \
	done; \
	grep -q "^  OBS" $(VIEWS_DIR)/$(DESIGN).lef || { echo "FAIL views: the abstract has no obstructions"; failed=1; }; \
	test $$failed -eq 0 && echo "views: $(words $(VIEWS)) views in $(VIEWS_DIR)"

# READBACK
# Flat timing of the final database against the views, with each grade's constraints: the block
# under a top, linked from its abstract and each corner's model by the layout tool and by a second
# timer, and the netlist with each corner's parasitics. Good views matched flat timing within 0.5 ps
# at the ports, and the faults seen cost 13 ps and more (a model without extraction, one written
# with several corners loaded), so the tolerance is 5 ps. The two grades run side by side, one
# session each at a time, and print their results once both have ended.
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/check
VIEWS_TOLERANCE_PS ?= 5

views-check:
	@rm -rf $(VIEWS_CHECK_DIR)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@export VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR); failed=0; chains=""; \
	readback() { \
	  log=$(VIEWS_CHECK_DIR)/$$1.log; shift; \
	  "$$@" > $$log 2>&1; status=$$?; \
	  grep -h "^CHECK" $$log; \
	  if [ $$status -ne 0 ] && ! grep -q "^CHECK .* FAIL " $$log; then \
	    tail -5 $$log; echo "FAIL views-check: $$log stopped"; failed=1; \
	  fi; \
	  $(UNMATCHED_CONSTRAINT) $$log > /dev/null 2>&1 || { echo "FAIL views-check: $$log names a missing object"; failed=1; }; \
	}; \
	for sdc in $(VIEWS_GRADE_SDCS); do \
	  grade=$$(basename $$sdc .sdc); \
	  ( export VIEWS_GRADE=$$grade VIEWS_GRADE_SDC=$$sdc; \
	    for corner in $(VIEWS_CORNERS); do \
	      export VIEWS_CORNER=$$corner; \
	      readback flat_$${grade}_$$corner $(LAYOUT) tests/views/flat.tcl; \
	      readback abstract_layout_$${grade}_$$corner env VIEWS_READER=layout $(LAYOUT) tests/views/abstract.tcl; \
	      readback abstract_timer_$${grade}_$$corner env VIEWS_READER=timer $(STA) tests/views/abstract.tcl; \
	      readback netlist_$${grade}_$$corner $(LAYOUT) tests/views/netlist.tcl; \
	    done; \
	    exit $$failed ) > $(VIEWS_CHECK_DIR)/$$grade.txt 2>&1 & \
	  chains="$$chains $$!"; \
	done; \
	for chain in $$chains; do wait $$chain || failed=1; done; \
	for grade in $(VIEWS_GRADES); do cat $(VIEWS_CHECK_DIR)/$$grade.txt; done; \
	readback power $(LAYOUT) tests/views/power.tcl; \
	readback gds python3 tests/views/gds.py $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(DESIGN); \
	python3 tests/views/compare.py $(VIEWS_CHECK_DIR) $(VIEWS_TOLERANCE_PS) "$(VIEWS_GRADES)" "$(VIEWS_CORNERS)" $(VIEWS_DIR)/$(DESIGN) \
	  > $(VIEWS_CHECK_DIR)/comparison.txt 2>&1 || failed=1; \
	cat $(VIEWS_CHECK_DIR)/comparison.txt; \
	if grep -h "^CHECK" $(VIEWS_CHECK_DIR)/*.log | grep -q " FAIL "; then failed=1; fi; \
	if [ $$failed -eq 0 ]; then echo "views-check: passed"; else echo "views-check: FAILED"; fi; \
	test $$failed -eq 0
