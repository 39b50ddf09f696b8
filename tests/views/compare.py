import csv
import re
import sys
from pathlib import Path

check_dir = Path(sys.argv[1])
tolerance = float(sys.argv[2])
grades = sys.argv[3].split()
corners = sys.argv[4].split()
model_stem = sys.argv[5]
readers = ["layout", "timer"]


class Missing(Exception):
    pass


def rows(name):
    path = check_dir / name
    if not path.is_file():
        raise Missing(f"{path} is missing")
    with open(path) as file:
        found = list(csv.reader(file, delimiter="\t"))
    if not found:
        raise Missing(f"{path} is empty")
    return found


def slacks(name):
    return {(group, check): (float(slack) if slack else None, compared == "yes")
            for group, check, slack, compared in rows(name)}


def model_periods(corner):
    path = Path(f"{model_stem}_{corner}.lib")
    pattern = (r'related_pin : "(\w+)";\s*timing_type : minimum_period;\s*'
               r'rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"\)')
    return {clock: float(period) for clock, period in re.findall(pattern, path.read_text())}


# clock: (period, least period)
def flat_periods(name):
    return {clock: (float(period), float(least)) for clock, period, least in rows(f"periods_{name}.tsv")}


def text(value):
    return "" if value is None else f"{value:.2f}"


# COMPARISON
# The model must match flat timing without the common clock path credit, which it cannot give.
# The netlist with its parasitics must match flat timing as it is. One model a corner serves every
# grade, so each grade is compared with the same model.
table = []
failures = {grade: [] for grade in grades}
for grade in grades:
    for corner in corners:
        name = f"{grade}_{corner}"
        failed = failures[grade]
        try:
            periods = flat_periods(name)
            flat = slacks(f"flat_{name}.tsv")
            bare = slacks(f"flat_no_crpr_{name}.tsv")
            abstract = {reader: slacks(f"abstract_{reader}_{name}.tsv") for reader in readers}
            netlist = slacks(f"netlist_{name}.tsv")
        except Missing as missing:
            failed.append(f"{grade} {corner}: {missing}")
            continue
        period = text(periods["clk_core"][0]) if "clk_core" in periods else ""
        for key, (signoff, compared) in flat.items():
            group, check = key
            reference = bare[key][0]
            read = [abstract[reader].get(key, (None, compared))[0] for reader in readers]
            differences = [None if None in (value, reference) else value - reference for value in read]
            worst = max((d for d in differences if d is not None), key=abs, default=None)
            relinked = netlist.get(key, (None, compared))[0]
            drift = None if None in (relinked, signoff) else relinked - signoff
            table.append([group, check, grade, period, corner, text(signoff), text(reference)]
                         + [text(v) for v in read]
                         + [text(worst), text(relinked), text(drift), "yes" if compared else "no"])
            if (signoff is None) != (relinked is None):
                failed.append(f"{group} {check} {grade} {corner}: a slack of the netlist is missing")
            elif drift is not None and abs(drift) > tolerance:
                failed.append(f"{group} {check} {grade} {corner}: netlist {drift:+.2f} ps off flat")
            if not compared:
                continue
            if reference is None or None in read:
                failed.append(f"{group} {check} {grade} {corner}: a slack of the abstract is missing")
            elif abs(worst) > tolerance:
                failed.append(f"{group} {check} {grade} {corner}: abstract {worst:+.2f} ps off flat")

        # LEAST PERIODS
        model = model_periods(corner)
        for clock, (_, least) in periods.items():
            value = model.get(clock)
            difference = None if value is None else value - least
            table.append([clock, "min_period", grade, period, corner, text(least), text(least)]
                         + [text(value)] * len(readers) + [text(difference), "", "", "yes"])
            if value is None:
                failed.append(f"{clock} min_period {grade} {corner}: the model has none")
            elif abs(difference) > tolerance:
                failed.append(f"{clock} min_period {grade} {corner}: model {difference:+.2f} ps off flat")

header = (["group", "check", "grade", "clk_core", "corner", "flat", "flat_no_crpr"]
          + [f"abstract_{r}" for r in readers] + ["difference", "netlist", "netlist_difference", "compared"])
with open(check_dir / "comparison.tsv", "w") as file:
    file.write("\t".join(header) + "\n")
    for row in table:
        file.write("\t".join(row) + "\n")

widths = [max(len(row[i]) for row in table + [header]) for i in range(len(header))]
for row in [header] + table:
    print("  ".join(cell.rjust(width) for cell, width in zip(row, widths)))

for grade in grades:
    grade_rows = [row for row in table if row[2] == grade]
    compared = [row for row in grade_rows if row[-1] == "yes"]
    worst = max((abs(float(row[-4])) for row in compared if row[-4]), default=0.0)
    drift = max((abs(float(row[-2])) for row in grade_rows if row[-2]), default=0.0)
    for failure in failures[grade]:
        print(f"CHECK port_timing_{grade} FAIL {failure}")
    if not failures[grade]:
        print(f"CHECK port_timing_{grade} pass {len(compared)} comparisons at {len(corners)} corners, "
              f"clk_core {grade_rows[0][3]} ps, worst difference {worst:.2f} ps (netlist {drift:.2f} ps), "
              f"tolerance {tolerance:g} ps")
sys.exit(1 if any(failures.values()) else 0)
