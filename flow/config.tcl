set design quesnel_afc
set platform $::env(PLATFORM_DIR)
set results $::env(FLOW_DIR)

# LIBRARIES
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_128x64.lef]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend slow_libs $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_128x64.lib
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*}

# SLVT is for setup repair alone, after sizing in LVT and RVT has had its turn (plan, section SLVT
# share). The stages that repair setup lift it themselves.
set slvt_cells {*_ASAP7_75t_SL}

# FLOORPLAN
set core_utilization 0.54
set aspect_limit 1.3
set frozen_core {204.12 205.2}       ;# core at RTL freeze, 54% starting utilization
set core_margin 2.16                 ;# die edge to core, for the pins
set input_strip 15.0                 ;# west strip for the input stage
set channel_width 14.0               ;# between the bank columns facing each other
set least_gap 14.0                   ;# a gap beside a macro is zero or at least this wide
set north_space 20.0                 ;# least space above the bank array
set macro_halo 1.0                   ;# placement keep-out round each macro
set stack_gap 1.92                   ;# between stacked macros, inside both halos, 40 M4 tracks
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set site asap7sc7p5t
set height_step 2.16                 ;# eight rows and 45 M4 tracks, so macros flush north keep pins on track
set site_width 0.054

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# ROUTING
set signal_layers M2-M7
set max_signal_layer M7
set clock_layers M4-M7

# SCAN
set scan_chain_count 8
set scan_chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_adc clk_adc clk_reg}
set asynchronous_ports {rst_core_n rst_adc_n rst_reg_n}

# PLACEMENT
set place_threads 4
set place_density 0.62
