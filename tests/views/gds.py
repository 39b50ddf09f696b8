import re
import sys

import klayout.db as db

gds_file, lef_file, design = sys.argv[1:4]


def fail(reason):
    print(f"CHECK gds FAIL {reason}")
    sys.exit(1)


# OUTLINE FROM THE ABSTRACT
with open(lef_file) as file:
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", file.read(), re.M)
if not size:
    fail(f"{lef_file} gives no SIZE")
width, height = float(size.group(1)), float(size.group(2))

# LAYOUT
layout = db.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"top cells {tops}, expected {design}")
box = layout.top_cell().dbbox()
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    fail(f"{box.width():.3f} x {box.height():.3f} um, the abstract is {width} x {height}")
print(f"CHECK gds pass one top cell {design}, {box.width():.3f} x {box.height():.3f} um as the abstract")
