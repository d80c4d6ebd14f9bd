# ==============================================================================
#  def_to_gds.py                final DEF and cell layouts into one GDS
# ==============================================================================

import os
import re
import sys

import klayout.db as db


# The -rd values arrive as globals, and are copied before any name is reused.
def_file    = globals()["def"]
gds_file    = globals()["gds"]
top_name    = globals()["top"]
lyt_file    = globals()["lyt"]
lef_files   = globals()["lefs"].split()
macro_lefs  = globals()["macros"].split()
cell_layout = globals()["cells"].split()


# The layout viewer's interpreter ends sys.exit("text") with status 0 and no
# message, so every stop goes through this.
def fail(message):
    print(f"def_to_gds: {message}", file=sys.stderr)
    raise SystemExit(1)

# The output must lie outside the kit's platform folder, which holds the cell
# layouts that are read here.
kit_folders = {os.path.dirname(os.path.dirname(os.path.realpath(path))) for path in cell_layout}
output = os.path.realpath(gds_file)
if any(output == folder or output.startswith(folder + os.sep) for folder in kit_folders):
    fail(f"the output {gds_file} lies inside the kit folder {' '.join(sorted(kit_folders))}")


def macro_names(lef):
    with open(lef) as text:
        return {found.group(1) for found in re.finditer(r"^\s*MACRO\s+(\S+)", text.read(), re.M)}


# ------------------------------------------------------------------------------
#  DEF with the kit's layer map
# ------------------------------------------------------------------------------
technology = db.Technology()
technology.load(lyt_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = list(options.lefdef_config.lef_files) + [os.path.abspath(lef) for lef in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top_name)
if top_cell is None:
    fail(f"the DEF has no cell {top_name}")

# ------------------------------------------------------------------------------
#  Cell layouts
# ------------------------------------------------------------------------------
# The abstracts of cells and macros are emptied, and the cells are filled from
# the kit's GDS. The macros have no layout, so they stay empty, which sign-off
# takes as black boxes with their LEF pins. Via cells keep their shapes.
standard = set()
for lef in lef_files:
    standard |= macro_names(lef)
black_boxes = set()
for lef in macro_lefs:
    black_boxes |= macro_names(lef)
standard -= black_boxes

for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and cell.name in standard | black_boxes:
        cell.clear()

for path in cell_layout:
    layout.read(path)

final = db.Layout()
final.dbu = layout.dbu
final.create_cell(top_name).copy_tree(top_cell)

empty = []
for cell in final.each_cell():
    if cell.name != top_name and cell.is_empty() and cell.name not in black_boxes:
        empty.append(cell.name)
orphans = [cell.name for cell in final.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
if empty or orphans:
    fail(f"{len(empty)} cells without layout ({' '.join(sorted(empty)[:5])}), "
             f"{len(orphans)} cells placed nowhere ({' '.join(sorted(orphans)[:5])})")

# Without time stamps the same DEF gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
final.write(gds_file, save)
placed = sum(1 for _ in final.cell(top_name).each_inst())
print(f"def_to_gds: {gds_file} with {placed} instances, macros kept as black boxes: {' '.join(sorted(black_boxes))}")
