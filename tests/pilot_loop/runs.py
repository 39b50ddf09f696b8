import json
import sys

# Each bench run of each design description, with clk_core's period added as sign-off adds it.
runs = []
for path in sys.argv[1:]:
    design = json.load(open(path))
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core")
    runs += [f"{plusargs} +period_ns={period}".replace(" ", ",") for plusargs in design["bench"]["plusargs"]]
if not runs:
    sys.exit("no bench runs")
print(" ".join(runs))
