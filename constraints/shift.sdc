# CLOCKS
if {![info exists scan_clk_period]} {
  set scan_clk_period 10000
}
create_clock -name scan_clk -period $scan_clk_period [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# shift mode: the clock muxes pass scan_clk to every domain and the synchronized resets read inactive
set_case_analysis 1 [get_ports test_mode]
# shift mode: every scan flop loads its scan input
set_case_analysis 1 [get_ports scan_en]
# shift mode: the tester stops the functional clocks while the chains shift
set_case_analysis 0 [get_ports {clk_core clk_adc clk_reg}]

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

# SCAN PORTS
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# OTHER PORTS
# The tester holds every other port while the chains shift, and reads no output until shifting ends.
# These ports are still timed against scan_clk with the scan budget, so that no path is left unchecked.
set held_inputs [get_ports {rst_* adc_* fft_ready bin_* reg_req reg_write reg_addr[*] reg_wdata[*]}]
set held_outputs [get_ports {fft_data[*] fft_carrier[*] fft_start fft_valid reg_ack reg_rdata[*] rate_*}]
set_input_delay {*}$scan_outside -max 2000 $held_inputs
set_input_delay {*}$scan_outside -min 0 $held_inputs
set_output_delay {*}$scan_outside -max 2000 $held_outputs
set_output_delay {*}$scan_outside -min 0 $held_outputs
