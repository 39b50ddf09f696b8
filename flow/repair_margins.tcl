# RATE_ OUTPUT MARGIN
# The rate_ registers cannot be clocked early without taking the time from the paths that load
# them, so repair holds these outputs 30 ps inside their 550 ps budget at SS instead. The flow's
# final timing and sign-off read the budget itself.
set_output_delay {*}[at_mean_arrival clk_core] -max 580 [get_ports {rate_word[*] rate_strobe}]
