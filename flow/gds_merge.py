# ============================================================================
# gds_merge.py
# Final DEF streamed to GDS with the kit's cells
# ============================================================================

import re
import sys

import klayout.db as db

# Arguments come as KLayout variables (-rd NAME=VALUE)
def_file   = globals()["def_file"]
out_file   = globals()["out_file"]
tech_file  = globals()["tech_file"]
top_name   = globals()["top"]
lef_files  = globals()["lef_files"].split()
gds_files  = globals()["gds_files"].split()
block_gds  = globals().get("block_gds", "").split()
black_box  = re.compile(globals().get("black_box", "^$"))

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------

# The LEF paths of the technology file count from the DEF's folder, so
# they are replaced by absolute ones to keep the signal vias.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Every cell the DEF placed is emptied of its LEF view. A hardened block
# comes first, with the kit's cells that it holds. The cell libraries then
# fill only the cells that are still empty, so no cell is drawn twice.
placed = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()]
for cell in placed:
    if not cell.name.startswith("VIA"):
        cell.clear()
for name in block_gds:
    layout.read(name)
for name in gds_files:
    library = db.Layout()
    library.read(name)
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if library.has_cell(cell.name):
            cell.copy_shapes(library.cell(cell.name))

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.name == top_name or not cell.is_empty():
        continue
    if black_box.search(cell.name):
        print("GDS merge: %s has no layout and stays a black box" % cell.name)
    else:
        print("GDS merge: error: no layout for %s" % cell.name)
        errors += 1

# Without dates, a rebuild from the same DEF writes the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(out_file, options)
print("GDS merge: %s written, %d cells" % (out_file, merged.cells()))
sys.exit(1 if errors else 0)
