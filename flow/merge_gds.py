import os
import re
import sys

import klayout.db as db

# Arguments: top cell, DEF, output GDS, technology file, then LEF and GDS files
top_name, def_file, out_file, tech_file = sys.argv[1:5]
sources = sys.argv[5:]
lef_files = [os.path.abspath(name) for name in sources if name.endswith(".lef")]
gds_files = [name for name in sources if name.endswith(".gds")]
allow_empty = re.compile(os.environ.get("EMPTY_CELLS", "^$"))

# DEF WITH THE PLATFORM'S LAYER MAP
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# Every cell but the top and the vias is emptied and waits for its GDS. A
# waiting cell is filled by the first file that has it, and later files skip
# it, so the partition's copies of the kit cells and vias are not added twice.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for name in gds_files:
    layout.read(name, merge)

# CHECKS
errors = 0
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        cell.ghost_cell = False
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if allow_empty.match(cell.name):
        print(f"merge_gds: {cell.name} has no GDS and stays an empty cell")
    else:
        print(f"merge_gds: ERROR {cell.name} has no GDS")
        errors += 1
unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for index in unused:
    layout.delete_cell_rec(index)
print(f"merge_gds: {len(unused)} cells of the GDS files are not used")

if errors:
    sys.exit(1)
layout.write(out_file)
print(f"merge_gds: wrote {out_file} with {layout.cells()} cells")
