import json
import sys

source, core_period, extra = sys.argv[1], float(sys.argv[2]), sys.argv[3]
design = json.load(open(source))

for clock in design["clocks"]:
    if clock["port"] == "clk_core":
        clock["period_ns"] = core_period
        clock["target_ns"] = core_period

# Sign-off adds +period_ns last, from clk_core above; the other clocks' periods go with each run.
if extra:
    design["bench"]["plusargs"] = [f"{plusargs} {extra}" for plusargs in design["bench"]["plusargs"]]

json.dump(design, sys.stdout, indent=2)
print()
