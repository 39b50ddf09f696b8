include = "signoff/quesnel_afc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/quesnel_afc.v"
def = "build/flow/final/quesnel_afc.def"
gds = "build/flow/final/quesnel_afc.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
name = "scan_*"                 # idle in func, timed against its chain's clock
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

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
