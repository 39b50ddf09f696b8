# FOUR-STATE RESET AND SCAN SHIFT CHECKS
# The default goal of the including makefile is kept.
checks_previous_goal := $(.DEFAULT_GOAL)

CHECKS_DIR       ?= build/checks
CHECK_THREADS    ?= 2
KIT_VERILOG      ?= /opt/orfs/flow/platforms/asap7/verilog
KIT_CELL_MODELS  ?= $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(KIT_VERILOG)/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v))
KIT_EMPTY_CELLS  ?= $(KIT_VERILOG)/stdcell/empty.v
NETLIST_MACROS   ?= $(KIT_VERILOG)/fakeram_256x64.v tb/models/fakeram7_128x64.sv

CHECK_RTL        ?= $(wildcard rtl/*.sv) tb/models/sim_cells.sv tb/models/fakeram7_128x64.sv
CHECK_NETLIST    ?= build/synth/quesnel_afc.v
SCAN_NETLIST     ?= build/flow/quesnel_afc.v
SCAN_CHAINS      ?= build/flow/7_scan_stitch.log

POPPY_RUN = poppy sim --threads 1 --build-threads $(CHECK_THREADS)
SIMULATE = $(POPPY_RUN)

# The kit ships RVT models only, so LVT and SLVT cells are renamed to their RVT twins, whose logic
# is the same, in a run-time copy of the netlist.
VT_TO_RVT = sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g'

# poppy exits 1 on a fatal error, and a run that ends without its PASS line fails as well.
define check_verdict
status=$$?; grep -E '^(PASS|FAIL)' $(1)/run.log; \
if [ $$status -ne 0 ] || ! grep -q '^PASS' $(1)/run.log; then \
  echo "FAIL $(2): exit $$status, see $(1)/run.log"; exit 1; fi
endef

.PHONY: four-state four-state-rtl four-state-netlist scan-shift

four-state: four-state-rtl four-state-netlist

four-state-rtl:
	@mkdir -p $(CHECKS_DIR)/four_state_rtl
	@$(POPPY_RUN) --top four_state_tb tests/four_state/four_state_tb.sv $(CHECK_RTL) \
	  > $(CHECKS_DIR)/four_state_rtl/run.log 2>&1; \
	$(call check_verdict,$(CHECKS_DIR)/four_state_rtl,four-state on the RTL)

four-state-netlist:
	@mkdir -p $(CHECKS_DIR)/four_state_netlist
	@test -f $(CHECK_NETLIST) || { echo "FAIL four-state on the netlist: $(CHECK_NETLIST) is missing"; exit 1; }
	@test -n "$(KIT_CELL_MODELS)" || { echo "FAIL four-state on the netlist: no cell models in $(KIT_VERILOG)/stdcell"; exit 1; }
	@$(VT_TO_RVT) $(CHECK_NETLIST) > $(CHECKS_DIR)/four_state_netlist/quesnel_afc.v
	@$(POPPY_RUN) -nospecify --top four_state_tb tests/four_state/four_state_tb.sv \
	  $(CHECKS_DIR)/four_state_netlist/quesnel_afc.v $(KIT_CELL_MODELS) $(KIT_EMPTY_CELLS) $(NETLIST_MACROS) \
	  > $(CHECKS_DIR)/four_state_netlist/run.log 2>&1; \
	$(call check_verdict,$(CHECKS_DIR)/four_state_netlist,four-state on the netlist $(CHECK_NETLIST))

# The chain lengths come from the stitching report, one line a chain ("scan chain 5: clk_adc, 104
# flops").
scan-shift:
	@mkdir -p $(CHECKS_DIR)/scan_shift
	@test -f $(SCAN_NETLIST) || { echo "FAIL scan-shift: $(SCAN_NETLIST) is missing"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "FAIL scan-shift: $(SCAN_CHAINS) is missing"; exit 1; }
	@test -n "$(KIT_CELL_MODELS)" || { echo "FAIL scan-shift: no cell models in $(KIT_VERILOG)/stdcell"; exit 1; }
	@$(VT_TO_RVT) $(SCAN_NETLIST) > $(CHECKS_DIR)/scan_shift/quesnel_afc.v
	@awk '/scan chain [0-9]+:/ { sub(":", "", $$3); length_of[$$3] = $$(NF-1) } \
	  END { for (chain in length_of) print "+chain_length_" chain "=" length_of[chain] }' $(SCAN_CHAINS) \
	  > $(CHECKS_DIR)/scan_shift/chain_lengths.f
	@$(POPPY_RUN) -nospecify --top scan_shift_tb tests/scan_shift/scan_shift_tb.sv \
	  $(CHECKS_DIR)/scan_shift/quesnel_afc.v $(KIT_CELL_MODELS) $(KIT_EMPTY_CELLS) $(NETLIST_MACROS) \
	  -f $(CHECKS_DIR)/scan_shift/chain_lengths.f > $(CHECKS_DIR)/scan_shift/run.log 2>&1; \
	$(call check_verdict,$(CHECKS_DIR)/scan_shift,scan-shift on $(SCAN_NETLIST))

# THE TESTBENCH IN POPPY
# Runs of the sign-off testbench for what its Verilator runs can't show.
BENCH_FILES   ?= tb/quesnel_afc_tb.sv $(CHECK_RTL)
BENCH_SIMULATE = $(POPPY_RUN) --top quesnel_afc_tb --timescale 1ns/1ps

# Every flop and memory word of the block starts at random, drawn from start number $(1). The
# testbench itself starts as it does in Verilator.
RANDOM_START  = --two-state=random:$(1) --two-state-module quesnel_afc

# A run passes on exit 0 and its BENCH PASS line, with no ERROR line from the testbench or from
# poppy, which also exits 1 on an error.
define bench_verdict
status=$$?; \
if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1) && ! grep -qE '^(ERROR|BENCH FAIL)' $(1); then \
  echo "PASS $(2)"; else echo "FAIL $(2): exit $$status, see $(1)"; false; fi
endef

.DEFAULT_GOAL := $(checks_previous_goal)
