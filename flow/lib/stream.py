import os
import re
import sys

import pya

# LAYOUT OPTIONS
# The LEF files are named with full paths. A technology file's own paths count from the
# DEF's folder, and a via that they miss is dropped with no more than a warning.
technology = pya.Technology()
technology.load(layer_tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for gds in os.environ["GDS_FILES"].split():
    layout.read(gds)

# HARDENED BLOCKS
# A block's GDS also holds the kit's cells and the vias that it shares with the
# design, which are kept as read above. Only the block's own cell, emptied and
# marked as a ghost, takes the block's layout.
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in os.environ.get("BLOCK_GDS_FILES", "").split():
    block = pya.Layout()
    block.read(gds)
    cell = layout.cell(block.top_cell().name)
    if cell is None:
        print("stream: %s is placed nowhere in %s" % (block.top_cell().name, design))
        sys.exit(1)
    cell.clear()
    cell.ghost_cell = True
    layout.read(gds, skip)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# CHECKS
# A cell that is still empty has no layout in the kit's files. Only the macros named by
# GDS_ALLOW_EMPTY may stay so; sign-off treats them as black boxes.
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY") or "$^")
faults = 0
for cell in merged.each_cell():
    if cell.name == design:
        continue
    if cell.is_empty():
        if allowed.match(cell.name):
            print("stream: %s has no layout, allowed" % cell.name)
        else:
            print("stream: %s has no layout" % cell.name)
            faults += 1
    if cell.parent_cells() == 0:
        print("stream: %s is placed nowhere" % cell.name)
        faults += 1

if faults:
    print("stream: %d faults, no GDS written" % faults)
    sys.exit(1)
# No time stamps, so that the same layout always gives the same file: sign-off of the top
# matches each hardened block's GDS with the block's own run.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(gds_file, options)
print("stream: wrote %s with %d cells" % (gds_file, merged.cells()))
