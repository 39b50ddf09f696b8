# CLOCKS
set clk_core_period 833
source [file join [file dirname [info script]] func.sdc]

# A later read of func.sdc in the same session takes its default period again.
unset clk_core_period

# CLOCK PIN SLEW
# The timer holds a clock-path limit only while the clocks are ideal, so on the built tree the clock
# slew report measures it, in both modes at every corner.
set_max_transition -clock_path 170 [get_clocks {clk_core clk_adc clk_reg}]
