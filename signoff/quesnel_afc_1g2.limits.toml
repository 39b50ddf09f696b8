kind = "block"
kit = "asap7"
cells = 100000                  # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 2                 # static drop per rail

[timing]
max_delay_ns = 0.833            # every crossing and asynchronous input, one clk_core period

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833               # 1.2 GHz speed grade
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 4.16                # 240 MHz nominal, steered up to 977 ppm fast
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORTS
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "adc_*"                  # forwarded clk_adc, so timed from its pin
modes = ["func"]
input_ns = [0.0, 1.9]
against = "pin"

[[timing.port]]
name = "fft_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "bin_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "rate_*"
modes = ["func"]
output_ns = [0.0, 0.55]

# POWER
[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_128x64 = 1.0

[routing]
top_layer = "M7"

# THROUGHPUT
[[goal]]
figure = "bench_burst_cycles"   # longest burst at the FFT port, two samples a cycle
max = 576

[[goal]]
figure = "bench_frame_cycles"   # four queued bursts, first sample to last, gaps of at most 23
max = 2373

# OUTLINE
[[goal]]
figure = "die_area_um2"         # 54% starting utilization, fixed at RTL freeze
max = 43700
