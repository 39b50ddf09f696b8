set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_DIR)

# LIBRARIES
# SS corner, LVT and RVT only, so that SLVT stays for timing repair. Macros come last.
foreach vt {RVT LVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef

# CELL CHOICE
# DFFHQx4 has no scan twin, and scan flops, latches and other edges come in only by hand.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# SETTINGS
set_thread_count $::env(SYNTH_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top quesnel_afc -parameter PREFIX_OFFSETS=$::env(PREFIX_OFFSETS) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# CORRELATION ACCUMULATORS
# Their sums are built for 70 ps less than the clk_core period, so that their one-cycle adders take
# a carry network that keeps the 40 ps that the plan asks of them on the placement (section What
# each class needs), with room for the 26 ps by which placements of one netlist differ. Layout and
# sign-off time them at the full period.
set accumulator_sums [get_cells -hierarchical {*u_sum.sum_real* *u_sum.sum_imag* *u_sum.sum_energy*}]
puts "accumulator sum registers: [llength $accumulator_sums]"
set_max_delay [expr {[get_property [get_clocks clk_core] period] - 70}] -to $accumulator_sums

# clock gates whose enable is constant are kept too
set clock_gates [get_cells -hierarchical *u_icg]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

# both tie cells of each revision bit stay, so that the revision can change in metal alone
set revision_ties [get_cells -hierarchical *u_revision*u_tie_*]
puts "revision tie cells kept: [llength $revision_ties]"
set_dont_touch $revision_ties

synthesize -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/quesnel_afc.v
write_cell_counts -netlist $out/quesnel_afc.v -top quesnel_afc $out/cell_counts.rpt
