# CLOCKS
# Periods in ps. A speed grade sets its own period before it sources this file, and every
# crossing bound and scan budget below follows.
if {![info exists clk_core_period]} {
  set clk_core_period 1000
}
if {![info exists clk_adc_period]} {
  set clk_adc_period 4160
}
if {![info exists clk_reg_period]} {
  set clk_reg_period 4000
}
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name clk_adc -period $clk_adc_period [get_ports clk_adc]
create_clock -name clk_reg -period $clk_reg_period [get_ports clk_reg]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 100 [get_clocks {clk_adc clk_reg}]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# functional mode: the clock muxes pass the functional clocks
set_case_analysis 0 [get_ports test_mode]
# functional mode: every scan flop loads its data input
set_case_analysis 0 [get_ports scan_en]
# functional mode: the tester holds scan_clk low
set_case_analysis 0 [get_ports scan_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only, so they take twice the margin of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

source /opt/signoff/sdc.tcl

# WEST: SAMPLES IN
# clk_adc is forwarded with the samples, so the budget counts from the clk_adc pin
set adc_inputs [get_ports {adc_data[*] adc_valid[*] adc_mark[*]}]
set_input_delay -clock clk_adc -max 1900 $adc_inputs
set_input_delay -clock clk_adc -min 0 $adc_inputs

# EAST: SAMPLES TO THE FFT
set core_outside [at_mean_arrival clk_core]
set fft_outputs [get_ports {fft_data[*] fft_carrier[*] fft_start fft_valid}]
set_output_delay {*}$core_outside -max 450 $fft_outputs
set_output_delay {*}$core_outside -min 0 $fft_outputs
set_input_delay {*}$core_outside -max 500 [get_ports fft_ready]
set_input_delay {*}$core_outside -min 0 [get_ports fft_ready]

# EAST: BINS BACK
set bin_inputs [get_ports {bin_data[*] bin_index[*] bin_carrier[*] bin_valid}]
set_input_delay {*}$core_outside -max 500 $bin_inputs
set_input_delay {*}$core_outside -min 0 $bin_inputs

# NORTH: SAMPLING RATE
set rate_outputs [get_ports {rate_word[*] rate_strobe}]
set_output_delay {*}$core_outside -max 550 $rate_outputs
set_output_delay {*}$core_outside -min 0 $rate_outputs

# NORTH: REGISTER PORT
set reg_outside [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 1600 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 1600 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# SCAN PORTS
# Scan data ports are idle in this mode. Each chain keeps to one clock domain (chains 0 to 4 clk_core,
# 5 and 6 clk_adc, 7 clk_reg), so each port is timed against its chain's clock with half a period outside.
set adc_outside [at_mean_arrival clk_adc]
foreach {chain outside period} [list 0 $core_outside $clk_core_period 1 $core_outside $clk_core_period \
    2 $core_outside $clk_core_period 3 $core_outside $clk_core_period 4 $core_outside $clk_core_period \
    5 $adc_outside $clk_adc_period 6 $adc_outside $clk_adc_period 7 $reg_outside $clk_reg_period] {
  set_input_delay {*}$outside -max [expr {$period / 2.0}] [get_ports "scan_in[$chain]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in[$chain]"]
  set_output_delay {*}$outside -max [expr {$period / 2.0}] [get_ports "scan_out[$chain]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out[$chain]"]
}

# RESETS
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_adc 0 [get_ports rst_adc_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]

# rst_core_n is asynchronous and enters through two-flop synchronizers in clk_core and clk_adc
set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports rst_core_n]
# rst_core_n has no hold relation to either clock
set_false_path -hold -from [get_ports rst_core_n]
# rst_adc_n is asynchronous and enters through two-flop synchronizers in clk_adc and clk_core
set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports rst_adc_n]
# rst_adc_n has no hold relation to either clock
set_false_path -hold -from [get_ports rst_adc_n]
# rst_reg_n is asynchronous and enters through a two-flop synchronizer in clk_reg
set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports rst_reg_n]
# rst_reg_n has no hold relation to clk_reg
set_false_path -hold -from [get_ports rst_reg_n]

# CROSSINGS
# FIFO words and Gray write pointers into clk_core, qualified by the synchronized pointer
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
# asynchronous clocks, so hold does not apply
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
# Gray read pointers and synchronized resets into clk_adc
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
# asynchronous clocks, so hold does not apply
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]
# bridge request level and the held address and write data it qualifies, into clk_core
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# asynchronous clocks, so hold does not apply
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The core's copy of the held request fields follows them while the synchronized request level is
# low and holds once it is high, and the core performs the access in the cycle in which that level
# rises. The bus side launches the fields at the clk_reg edge that raises its level. For the
# synchronized level to rise at a clk_core edge, the first stage took the level at the edge before,
# so the fields were launched at least a clk_core period before the last edge at which the copy
# follows them; bounding their path to half a period leaves the other half for skew and setup.
set bridge_fields [get_cells {u_regs.u_bridge.held_addr* u_regs.u_bridge.held_write* u_regs.u_bridge.held_wdata*}]
set bridge_copy [get_cells {u_regs.u_bridge.access_addr* u_regs.u_bridge.access_write* u_regs.u_bridge.access_wdata*}]
set_max_delay [expr {$clk_core_period / 2.0}] -ignore_clock_latency -from $bridge_fields -to $bridge_copy
# bridge acknowledge level and the held read data it qualifies, into clk_reg
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# asynchronous clocks, so hold does not apply
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
