import csv
import re
import sys
from pathlib import Path

check_dir = Path(sys.argv[1])
tolerance = float(sys.argv[2])
corners = sys.argv[3].split()
model_stem = sys.argv[4]
readers = ["layout", "timer"]


def slacks(name):
    path = check_dir / name
    if not path.is_file():
        sys.exit(f"FAIL views-check: {path} is missing")
    rows = {}
    with open(path) as file:
        for group, check, slack, compared in csv.reader(file, delimiter="\t"):
            rows[group, check] = (float(slack) if slack else None, compared == "yes")
    return rows


def model_periods(corner):
    path = Path(f"{model_stem}_{corner}.lib")
    pattern = (r'related_pin : "(\w+)";\s*timing_type : minimum_period;\s*'
               r'rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"\)')
    return {clock: float(period) for clock, period in re.findall(pattern, path.read_text())}


def flat_periods(corner):
    path = check_dir / f"periods_{corner}.tsv"
    if not path.is_file():
        sys.exit(f"FAIL views-check: {path} is missing")
    with open(path) as file:
        return {clock: float(period) for clock, period in csv.reader(file, delimiter="\t")}


def text(value):
    return "" if value is None else f"{value:.2f}"


# COMPARISON
# The model must match flat timing without the common clock path credit, which it cannot give.
# The netlist with its parasitics must match flat timing as it is.
table = []
failures = []
for corner in corners:
    flat = slacks(f"flat_{corner}.tsv")
    bare = slacks(f"flat_no_crpr_{corner}.tsv")
    abstract = {reader: slacks(f"abstract_{reader}_{corner}.tsv") for reader in readers}
    netlist = slacks(f"netlist_{corner}.tsv")
    for key, (signoff, compared) in flat.items():
        group, check = key
        reference = bare[key][0]
        read = [abstract[reader].get(key, (None, compared))[0] for reader in readers]
        differences = [None if None in (value, reference) else value - reference for value in read]
        worst = max((d for d in differences if d is not None), key=abs, default=None)
        relinked = netlist.get(key, (None, compared))[0]
        drift = None if None in (relinked, signoff) else relinked - signoff
        table.append([group, check, corner, text(signoff), text(reference)] + [text(v) for v in read]
                     + [text(worst), text(relinked), text(drift), "yes" if compared else "no"])
        if (signoff is None) != (relinked is None):
            failures.append(f"{group} {check} {corner}: a slack of the netlist is missing")
        elif drift is not None and abs(drift) > tolerance:
            failures.append(f"{group} {check} {corner}: netlist {drift:+.2f} ps off flat")
        if not compared:
            continue
        if reference is None or None in read:
            failures.append(f"{group} {check} {corner}: a slack of the abstract is missing")
        elif abs(worst) > tolerance:
            failures.append(f"{group} {check} {corner}: abstract {worst:+.2f} ps off flat")

    # LEAST PERIODS
    model = model_periods(corner)
    periods = flat_periods(corner)
    if not periods:
        failures.append(f"flat timing gave no least period at {corner}")
    for clock, period in periods.items():
        value = model.get(clock)
        difference = None if value is None else value - period
        table.append([clock, "min_period", corner, text(period), text(period)] + [text(value)] * len(readers)
                     + [text(difference), "", "", "yes"])
        if value is None:
            failures.append(f"{clock} min_period {corner}: the model has none")
        elif abs(difference) > tolerance:
            failures.append(f"{clock} min_period {corner}: model {difference:+.2f} ps off flat")

header = (["group", "check", "corner", "flat", "flat_no_crpr"] + [f"abstract_{r}" for r in readers]
          + ["difference", "netlist", "netlist_difference", "compared"])
with open(check_dir / "comparison.tsv", "w") as file:
    file.write("\t".join(header) + "\n")
    for row in table:
        file.write("\t".join(row) + "\n")

widths = [max(len(row[i]) for row in table + [header]) for i in range(len(header))]
for row in [header] + table:
    print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)))

compared = [row for row in table if row[-1] == "yes"]
worst = max((abs(float(row[-4])) for row in compared if row[-4]), default=0.0)
drift = max((abs(float(row[-2])) for row in table if row[-2]), default=0.0)
if failures:
    for failure in failures:
        print(f"CHECK port_timing FAIL {failure}")
    sys.exit(1)
print(f"CHECK port_timing pass {len(compared)} comparisons at {len(corners)} corners, "
      f"worst difference {worst:.2f} ps (netlist {drift:.2f} ps), tolerance {tolerance:g} ps")
