import json
import re
import sys

scenes_file, report_file, tolerance = sys.argv[1], sys.argv[2], float(sys.argv[3])
figures = json.load(open(report_file))["figures"]

# The layout tool's own last reading in the ECO stage, at its two corners, is shown beside for
# comparison only.
layout = {}
if len(sys.argv) > 4:
    lines = [line for line in open(sys.argv[4]) if re.match(r"eco \w+: slow \{", line)]
    if not lines:
        sys.exit(f"FAIL timing correlation: no reading of the layout tool in {sys.argv[4]}")
    for scene, setup, hold in re.findall(r"(\w+) \{(\S+) (\S+)\}", lines[-1]):
        mode, corner = ("shift", scene[6:]) if scene.startswith("shift_") else ("func", scene)
        layout[(mode, {"slow": "SS", "fast": "FF"}[corner])] = {"setup": float(setup), "hold": float(hold)}

ours = {}
for line in open(scenes_file):
    found = re.match(r"scene (\w+) (\w+) setup (\S+) hold (\S+) setup_end (\S+) hold_end (\S+) short_ends (\d+)$", line.strip())
    if not found:
        sys.exit(f"FAIL timing correlation: unread line in {scenes_file}: {line.strip()}")
    mode, corner, setup, hold, setup_end, hold_end, short_ends = found.groups()
    ours[(mode, corner)] = {"setup": float(setup), "hold": float(hold), "setup_end": setup_end, "hold_end": hold_end}

failed = False
print(f"{'scene':10} {'kind':6} {'flow':>10} {'sign-off':>10} {'diff':>6} {'layout tool':>12}  worst end (flow)")
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        for kind in ("setup", "hold"):
            name = f"{kind}_slack_{mode}_{corner}_ns"
            if (mode, corner) not in ours or name not in figures:
                print(f"FAIL timing correlation: {mode} {corner} {kind} is missing")
                failed = True
                continue
            stage = ours[(mode, corner)][kind]
            signoff = figures[name]["value"] * 1000 if isinstance(figures[name], dict) else figures[name] * 1000
            difference = stage - signoff
            mark = "" if abs(difference) <= tolerance else "  over tolerance"
            failed |= bool(mark)
            own = f"{layout[(mode, corner)][kind]:12.1f}" if (mode, corner) in layout else f"{'':12}"
            print(f"{mode + ' ' + corner:10} {kind:6} {stage:10.1f} {signoff:10.1f} {difference:+6.1f} {own}  "
                  f"{ours[(mode, corner)][kind + '_end']}{mark}")
print(f"timing correlation: {'FAILED' if failed else 'passed'}, tolerance {tolerance} ps")
sys.exit(1 if failed else 0)
