#!/usr/bin/env python3
"""Five worst setup paths at SS in func and five worst hold paths at FF, from sign-off's reports."""
import re
import sys
from pathlib import Path

POINT = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")


def paths(report, label):
    text = report.read_text()
    found = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].strip()
        end = next(line.split(":", 1)[1].strip() for line in lines if line.startswith("Endpoint:"))
        group = next(line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group:"))
        slack_line = next(line for line in lines if "slack (" in line)
        slack = float(slack_line.split()[0]) * 1000.0
        # The launch clock's points come first; the data path starts after the startpoint's clock pin.
        steps = []
        start_cell = start.split()[0]
        for line in lines:
            if "data arrival time" in line:
                break
            match = POINT.match(line)
            if not match:
                continue
            pin = match.group(5)
            if pin.rsplit("/", 1)[0] == start_cell and pin.rsplit("/", 1)[-1] in ("CLK", "clk"):
                steps = []
                continue
            if pin == start_cell:
                steps = []
            steps.append((float(match.group(2)) * 1000.0, pin, match.group(6)))
        found.append({"label": label, "group": group, "start": start, "end": end, "slack": slack, "steps": steps})
    if not found:
        raise SystemExit(f"no path in {report}")
    return found


def show(title, chosen):
    print(title)
    for path in chosen:
        largest = sorted(path["steps"], reverse=True)[:3]
        delays = ", ".join(f"{pin} ({cell}) {delay:.1f}" for delay, pin, cell in largest)
        print(f"  {path['label']} {path['group']}: slack {path['slack']:.1f} ps")
        print(f"    from {path['start']}")
        print(f"    to   {path['end']}")
        print(f"    largest delays (ps): {delays}")


def main():
    timing = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/quesnel_afc/timing")
    setup = sorted(paths(timing / "func/SS/setup.rpt", "func SS"), key=lambda path: path["slack"])[:5]
    # A scan link appears in both modes: each pair of registers is shown once, at its worse slack.
    hold = []
    for path in sorted(paths(timing / "func/FF/hold.rpt", "func FF") + paths(timing / "shift/FF/hold.rpt", "shift FF"),
                       key=lambda path: path["slack"]):
        if all((path["start"], path["end"]) != (other["start"], other["end"]) for other in hold):
            hold.append(path)
    hold = hold[:5]
    show("Worst setup paths", setup)
    show("Worst hold paths", hold)


if __name__ == "__main__":
    main()
