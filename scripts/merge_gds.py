# GDS merge

import os
import re
import sys

import klayout.db as db

# Inputs from the environment: the DEF, its LEFs, the cells' and blocks' GDS
design = os.environ["DESIGN"]
def_file = os.environ["DEF"]
lef_files = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
gds_files = os.environ["GDS_FILES"].split()
layer_tech = os.environ["LAYER_TECH"]
allow_empty = re.compile(os.environ.get("ALLOW_EMPTY", "^$"))
out_file = os.environ["GDS"]

# Read the DEF with the kit's layer map and every LEF named, not the
# technology file's own list, whose paths count from another folder
tech = db.Technology()
tech.load(layer_tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print(f"Merge: read {def_file}")

# Empty every cell the DEF made from a LEF, and read the real layouts over them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in gds_files:
    layout.read(gds)
    print(f"Merge: read {gds}")

# Copy the design's tree alone to a new layout
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# Fail on a cell that is still empty, unless it is a model without layout
faults = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != design:
        if allow_empty.match(cell.name):
            print(f"Merge: {cell.name} has no layout and stays empty")
        else:
            print(f"Merge: {cell.name} has no layout")
            faults += 1
for cell in merged.top_cells():
    if cell.name != design:
        print(f"Merge: {cell.name} is an orphan cell")
        faults += 1
if faults:
    sys.exit(1)
merged.write(out_file)
print(f"Merge: wrote {out_file}")
