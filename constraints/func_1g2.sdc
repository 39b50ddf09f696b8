# CLOCKS
set clk_core_period 833
source [file join [file dirname [info script]] func.sdc]

# A later read of func.sdc in the same session takes its default period again.
unset clk_core_period
