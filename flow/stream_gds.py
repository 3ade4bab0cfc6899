# ==============================================================
# stream_gds.py    GDS of the routed block with the kit's cells
# ==============================================================

import re
import sys

import pya

# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------

# Given by KLayout's -rd options
inputs = {
    "def": def_file,
    "gds": gds_file,
    "top": top_cell,
    "tech": tech_file,
    "lefs": lef_files.split(),
    "cells": cell_gds_files.split(),
    "empty": allow_empty,
}

# --------------------------------------------------------------
# DEF with the LEF views
# --------------------------------------------------------------

# The technology file names its LEF relative to the DEF's folder, which
# would drop the vias with only a warning, so every LEF is given by path.
technology = pya.Technology()
technology.load(inputs["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = inputs["lefs"]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(inputs["def"], options)
top = layout.cell(inputs["top"])
if top is None:
    sys.exit(f"stream_gds: no cell {inputs['top']} in {inputs['def']}")

# The cells' LEF outlines give way to their layouts from the kit. Vias
# that the DEF made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in inputs["cells"]:
    layout.read(gds)

# --------------------------------------------------------------
# Top cell alone, with the cells below it
# --------------------------------------------------------------

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(inputs["top"])
merged_top.copy_tree(top)

errors = 0
allowed = re.compile(inputs["empty"]) if inputs["empty"] else None
for cell in merged.each_cell():
    if cell.is_empty() and cell.cell_index() != merged_top.cell_index():
        if allowed is not None and allowed.match(cell.name):
            print(f"stream_gds: {cell.name} has no layout and stays a box")
        else:
            print(f"stream_gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"stream_gds: ERROR {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(f"stream_gds: {errors} errors, {inputs['gds']} not written")

merged.write(inputs["gds"])
print(f"stream_gds: {inputs['gds']} with {merged.cells()} cells")
