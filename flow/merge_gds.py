import fnmatch
import sys

import klayout.db as db

technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split(",")
options.lefdef_config.read_lef_with_def = False

# LAYOUT FROM DEF
# LEF paths are given whole: the technology file's own are relative and would lose the vias.
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The LEF views of cells give way to their drawn layouts; via cells stay as the DEF made them.
drawn = set()
for gds in gds_files.split(","):
    library = db.Layout()
    library.read(gds)
    drawn.update(cell.name for cell in library.each_cell())
placed = {layout.cell(index).name for index in top.each_child_cell()}
for cell in layout.each_cell():
    if cell.name in drawn or fnmatch.fnmatch(cell.name, empty_cells):
        cell.clear()
for gds in gds_files.split(","):
    layout.read(gds)
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = [name for name in placed
           if layout.cell(name).is_empty() and not fnmatch.fnmatch(name, empty_cells)]
if missing:
    print(f"cells without a layout: {', '.join(sorted(missing)[:10])}", file=sys.stderr)
    sys.exit(1)
if len(layout.top_cells()) != 1:
    print(f"the merge left {len(layout.top_cells())} top cells", file=sys.stderr)
    sys.exit(1)

layout.write(out_file)
print(f"wrote {out_file}: {layout.cells()} cells")
