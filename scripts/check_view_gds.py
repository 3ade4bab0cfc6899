# ==============================================================
# check_view_gds.py    merged GDS cells, outline and picture
# ==============================================================

import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, def_file, picture_file = sys.argv[1:4]
layer_props = sys.argv[4] if len(sys.argv) > 4 else ""

# The kit ships no layout for the SRAM macros, so the merge leaves them as
# empty cells; any other empty cell is a miss.
NO_LAYOUT = re.compile(r"fakeram7?_\d+x\d+$")

failures = 0


def miss(message):
    global failures
    print("view_gds: " + message)
    failures += 1


# ==============================================================
# Die from the layout
# ==============================================================

units = None
die = None
with open(def_file) as layout:
    for line in layout:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = [int(value) / units for value in match.groups()]
            break
if die is None:
    sys.exit("view_gds: no DIEAREA in " + def_file)

# ==============================================================
# Cells
# ==============================================================

layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "wae":
    miss("top cells %s, not wae alone" % [cell.name for cell in tops])
top = layout.cell("wae")
if top is None:
    sys.exit("view_gds: no cell wae in " + gds_file)

referenced = set()
for cell in layout.each_cell():
    for instance in cell.each_inst():
        referenced.add(instance.cell_index)
empty = []
without_layout = []
for index in sorted(referenced):
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        if NO_LAYOUT.match(cell.name):
            without_layout.append(cell.name)
        else:
            empty.append(cell.name)
print("view_gds: %d cells referenced, %d instances in wae" % (len(referenced), top.child_instances()))
if without_layout:
    print("view_gds: SRAM cells without layout in the kit: " + ", ".join(sorted(without_layout)))
for name in sorted(empty):
    miss("cell %s is empty or missing" % name)

# ==============================================================
# Outline
# ==============================================================

box = top.dbbox()
found = [box.left, box.bottom, box.right, box.top]
print("view_gds: top cell %.3f %.3f %.3f %.3f um, die %.3f %.3f %.3f %.3f um" % tuple(found + die))
if any(abs(a - b) > 0.001 for a, b in zip(found, die)):
    miss("top cell outline differs from the die")

# ==============================================================
# Picture
# ==============================================================

view = lay.LayoutView()
view.load_layout(gds_file, True)
if layer_props:
    view.load_layer_props(layer_props)
# Metal above the cells only, or the implants hide the routing
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    label = node.name or node.source
    node.visible = bool(re.search(r"\bM[2-9] drawing", label))
    view.set_layer_properties(iterator, node)
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(picture_file, 800, 400)
print("view_gds: picture " + picture_file)

print("view_gds: PASS" if failures == 0 else "view_gds: FAIL (%d)" % failures)
