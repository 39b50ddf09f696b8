include = "signoff/quesnel_afc_1g2.limits.toml"
design = "design_1g2.json"
patience = 3

[files]
synth = "build/synth/quesnel_afc.v"
def = "build/backend/final/quesnel_afc.def"
gds = "build/backend/final/quesnel_afc.gds"

# BENCH RUNS BEYOND THE TWELVE OF THE DESIGN DESCRIPTION
[[extra_bench]]
top = "quesnel_afc_tb"
files = ["build/bench/quesnel_afc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=loop_off +seed=1", "+test=reset_write +seed=1"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_1g2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# POWER
[power]
workload = "test=workload,seed=1"

# PORTS WITHOUT A BUDGET IN THE SPECIFICATION
[[timing.port]]
name = "scan_*"                 # idle in func, half a period of its chain's clock
modes = ["func"]
input_ns = [0.0, 0.4165]
output_ns = [0.0, 0.4165]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "adc_*"                  # held by the tester while the chains shift
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "bin_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "fft_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "rate_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["bin_data[32]", "bin_data[33]", "bin_data[34]", "bin_data[35]", "bin_data[36]", "bin_data[37]", "bin_data[38]", "bin_data[39]", "bin_data[40]", "bin_data[41]", "bin_data[42]", "bin_data[43]", "bin_data[44]", "bin_data[45]", "bin_data[46]", "bin_data[47]", "bin_data[48]", "bin_data[49]", "bin_data[50]", "bin_data[51]", "bin_data[52]", "bin_data[53]", "bin_data[54]", "bin_data[55]", "bin_data[56]", "bin_data[57]", "bin_data[58]", "bin_data[59]", "bin_data[60]", "bin_data[61]", "bin_data[62]", "bin_data[63]"]
reason = "the high half carries the odd bin of each pair, and a pilot is always an even bin"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_input.gen_carrier[*].u_fifo.read_gray", "u_input.gen_carrier[*].u_fifo.write_gray", "u_regs.u_bridge.access_level", "u_regs.u_bridge.request_level"]
reason = "FIFO pointers in Gray code and the bridge's four-phase request and acknowledge levels, each through two flops"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.stage1"]
reason = "outside pin, synchronized into clk_reg"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset_adc_sync.stage1", "u_core_reset_sync.stage1"]
reason = "outside pin, synchronized into clk_core and into clk_adc, where it holds the FIFO write sides"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_adc_n"]
to = ["u_adc_reset_core_sync.stage1", "u_adc_reset_sync.stage1"]
reason = "outside pin, synchronized into clk_adc and into clk_core, where it clears the FIFO read sides"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_input.read_active"]
reason = "the FIFO read side's out-of-reset level, synchronized into clk_adc so that the write side leaves reset last"

[[crossing]]
scheme = "qualified"
from = ["u_input.gen_carrier[*].u_fifo.gen_entry[*].held"]
to = ["u_input.gen_carrier[*].u_fifo.word_data", "u_input.gen_carrier[*].u_fifo.word_gap", "u_input.gen_carrier[*].u_fifo.word_mark"]
reason = "FIFO entries, read only below the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bridge.held_addr", "u_regs.u_bridge.held_write", "u_regs.u_bridge.held_wdata"]
to = ["u_regs.u_bridge.access_addr", "u_regs.u_bridge.access_write", "u_regs.u_bridge.access_wdata"]
reason = "request fields held by the bus side while its request level is high, taken by the core once the synchronized level rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_file.access_rdata"]
to = ["u_regs.u_bridge.held_rdata"]
reason = "read data held by the core while its acknowledge level is high, taken by the bus side once the synchronized level rises"
