#!/usr/bin/env python3
"""Failing ends of the speed grade's placement by class, at 833 ps beside the same placement at 1,000 ps.

Arguments: the ends at 833 ps, the ends at 1,000 ps, and optionally the ends at 833 ps with SLVT on
the failing cone, the cones of the failing ends, and the ends with SLVT at further margins.
"""
import os
import re
import sys

# First match wins: (class, test on start, end, start clock, end clock).
CLASSES = [
    ("crossings and resets", lambda s, e, sc, ec: sc != ec or s.startswith("rst_")),
    ("fft_ outputs", lambda s, e, sc, ec: e.startswith("fft_")),
    ("fft_ready and bin_ inputs", lambda s, e, sc, ec: s.startswith(("fft_ready", "bin_"))),
    ("rate_ outputs", lambda s, e, sc, ec: e.startswith("rate_")),
    ("adc_ inputs", lambda s, e, sc, ec: s.startswith("adc_")),
    ("reg_ ports", lambda s, e, sc, ec: s.startswith("reg_") or e.startswith("reg_")),
    ("scan ports (idle in func)", lambda s, e, sc, ec: s.startswith("scan_in") or e.startswith("scan_out")),
    ("B1 burst read", lambda s, e, sc, ec: e.startswith("u_buffer.u_banks.read_data")),
    ("pilot multiplier partial products", lambda s, e, sc, ec: re.match(r"u_pilot\.u_pilot_multiply\.\w+_(high|low)\[", e)),
    ("drift multiplier partial products", lambda s, e, sc, ec: re.match(r"u_pilot\.u_drift_multiply\.\w+_(high|low)\[", e)),
    ("derotator partial products", lambda s, e, sc, ec: re.match(r"u_derotator\.gen_lane\[\d\]\.\w+_(sine|cosine)_(high|low)\[", e)),
    ("prefix lag partial products and squares", lambda s, e, sc, ec: re.match(r"u_prefix\.u_lane_\w+\.(low_product|high_product|square)\[", e)),
    ("sums of split products", lambda s, e, sc, ec: re.match(
        r"u_pilot\.u_(pilot|drift)_multiply\.product_|u_derotator\.gen_lane\[\d\]\.\w+_scaled\[|u_prefix\.u_lane_\w+\.(product_|energy)", e)),
    ("derotator phase accumulators", lambda s, e, sc, ec: re.match(r"u_derotator\.\w*phase", e)),
    ("prefix correlation accumulators", lambda s, e, sc, ec: re.match(r"u_prefix\.gen_offset\[\d+\]\.u_sum\.", e)),
    ("prefix peak search", lambda s, e, sc, ec: e.startswith("u_prefix.u_search.")),
    ("pilot smoothing, CPE and drift sums", lambda s, e, sc, ec: re.match(r"u_pilot\.(smoothed|cpe|drift|pilot_drift)_", e)),
    ("estimator CORDIC", lambda s, e, sc, ec: e.startswith("u_estimator.u_cordic.")),
    ("estimator loops", lambda s, e, sc, ec: e.startswith("u_estimator.")),
    ("derotator sine tables", lambda s, e, sc, ec: re.match(r"u_derotator\.gen_lane\[\d\]\.\w+_magnitude", e)),
]


def classify(start, end, start_clock, end_clock):
    for name, test in CLASSES:
        if test(start, end, start_clock, end_clock):
            return name
    if end.startswith("spare_"):
        return "spare flops"
    unit = end.split(".")[0].split("/")[0]
    return f"other, {unit}"


def read(file_name):
    classes = {}
    with open(file_name) as file:
        period = float(file.readline().split()[-1])
        for line in file:
            fields = line.rstrip("\n").split("\t")
            slack = float(fields[0])
            name = classify(*fields[2:6])
            entry = classes.setdefault(name, {"worst": slack, "path": fields, "failing": 0, "tns": 0.0, "depths": []})
            if slack < 0:
                entry["failing"] += 1
                entry["tns"] += slack
                if len(fields) > 6:
                    entry["depths"].append(int(fields[6]))
    return period, classes


def cones(file_name, ends):
    """Cells of the failing cones of each class, each counted once."""
    found = {}
    with open(file_name) as file:
        for line in file:
            end, _, cells = line.rstrip("\n").partition("\t")
            found.setdefault(ends[end], set()).update(cells.split())
    return found


def main():
    period, fast = read(sys.argv[1])
    base_period, base = read(sys.argv[2])
    slvt = read(sys.argv[3])[1] if len(sys.argv) > 3 else {}
    ends = {}
    with open(sys.argv[1]) as file:
        next(file)
        for line in file:
            fields = line.rstrip("\n").split("\t")
            ends[fields[3]] = classify(*fields[2:6])
    cone = cones(sys.argv[4], ends) if len(sys.argv) > 4 else {}
    further = [(os.path.basename(name).split(".")[0], read(name)[1]) for name in sys.argv[5:]]
    print("Worst path of each class at SS, ends within 700 ps of failing. On a built tree the launch and the")
    print("required time include the clock's arrival.")
    print(f"{'class':40} {period:>7.0f}ps {'fail':>5} {'tns':>9} {base_period:>6.0f}ps {'fail':>5} {'SLVT':>7} {'cone':>6}  "
          f"{'depth':>5} {'range':>7} {'launch':>6} {'cells':>6} {'LVT':>4} {'wires':>6} {'outside':>7} {'required':>8}"
          + "".join(f" {'SLVT ' + label:>9}" for label, _ in further))
    for name, entry in sorted(fast.items(), key=lambda item: item[1]["worst"]):
        fields = entry["path"]
        other = base.get(name)
        base_worst = f"{other['worst']:9.1f}" if other else f"{'> 700':>9}"
        base_failing = f"{other['failing']:5d}" if other else f"{0:5d}"
        swapped = f"{slvt[name]['worst']:7.1f}" if name in slvt else f"{'-':>7}"
        cells_in_cone = f"{len(cone[name]):6d}" if name in cone else f"{'-':>6}"
        if len(fields) > 6:
            depth, launch, cells, wires, outside, low_vt = int(fields[6]), *map(float, fields[7:12])
            depths = entry["depths"] or [depth]
            detail = (f"{depth:5d} {min(depths):3d}-{max(depths):<3d} {launch:6.1f} {cells:6.1f} {100 * low_vt:3.0f}% {wires:6.1f} "
                      f"{outside:7.1f} {float(fields[1]):8.1f}")
        else:
            detail = f"{'':56}"
        more = "".join(f" {ends[name]['worst']:9.1f}" if name in ends else f" {'-':>9}" for _, ends in further)
        print(f"{name:40} {entry['worst']:9.1f} {entry['failing']:5d} {entry['tns']:9.1f} {base_worst} {base_failing} "
              f"{swapped} {cells_in_cone}  {detail}{more}")
    if cone:
        print(f"cells in all failing cones: {len(set().union(*cone.values()))}")
    print()
    print("Worst path of each class at the first period:")
    for name, entry in sorted(fast.items(), key=lambda item: item[1]["worst"]):
        fields = entry["path"]
        print(f"  {name}: {fields[2]} -> {fields[3]} ({fields[4]} to {fields[5]})")


if __name__ == "__main__":
    main()
