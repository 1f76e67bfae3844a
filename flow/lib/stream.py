# ============================================================================
# stream.py : GDS of a routed level from its DEF
# ============================================================================
# Run by klayout -zz -r with -rd design, def_file, out, lefs, gds and abstracts.

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
abstract_names = set(abstracts.split())  # noqa: F821 (klayout -rd)

# ----------------------------------------------------------------------------
# DEF with the kit's layer map
# ----------------------------------------------------------------------------
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lefs.split()]  # noqa: F821
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design)  # noqa: F821

# Cells from the LEF are emptied and replaced by their layout. A macro
# without layout keeps the pins and outline that the LEF draws.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.name not in abstract_names:
        cell.clear()
for name in gds.split():  # noqa: F821
    layout.read(name)

# ----------------------------------------------------------------------------
# Memory abstracts drawn to the M4 rules
# ----------------------------------------------------------------------------
# The memories' LEFs draw each signal pin 24 nm long, at the cell edge, and
# start the supply rails 24 nm inside it on the same tracks. Both break the
# deck (M4.W.5, 44 nm width, and M4.S.2, 40 nm end to end), and the router
# does not flag them because both shapes belong to the macro. Each pin is
# therefore drawn 44 nm long into the cell, and each rail end on its track or
# the tracks beside it is cut back to 40 nm from the pin. Pins stay where the
# LEF puts them, and the router's wires end at their centres.
m4_pin_layer  = layout.find_layer(40, 251)
m4_min_length = round(0.044 / layout.dbu)
m4_end_space  = round(0.040 / layout.dbu)
m4_pitch      = round(0.048 / layout.dbu)

for cell in layout.each_cell():
    if cell.name not in abstract_names or m4_pin_layer is None:
        continue
    width = cell.bbox().width()
    shapes = [shape for shape in cell.shapes(m4_pin_layer).each() if shape.is_box()]
    pins = [shape for shape in shapes
            if shape.box.width() < m4_min_length and (shape.box.left == 0 or shape.box.right == width)]
    rails = [shape for shape in shapes if shape.box.width() >= m4_min_length]
    for pin in pins:
        box = pin.box
        if box.left == 0:
            box.right = m4_min_length
        else:
            box.left = width - m4_min_length
        pin.box = box
    for rail in rails:
        box = rail.box
        for pin in pins:
            if box.bottom >= pin.box.top + m4_pitch or box.top <= pin.box.bottom - m4_pitch:
                continue
            if pin.box.left == 0:
                box.left = max(box.left, pin.box.right + m4_end_space)
            else:
                box.right = min(box.right, pin.box.left - m4_end_space)
        rail.box = box
    print(f"abstract: {cell.name} drawn with {len(pins)} pins and {len(rails)} rails on M4")

# ----------------------------------------------------------------------------
# Top cell and its tree alone
# ----------------------------------------------------------------------------
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))  # noqa: F821

errors = 0
for cell in result.each_cell():
    if cell.is_empty():
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:  # noqa: F821
        print(f"error: orphan cell {cell.name}")
        errors += 1
for name in sorted(abstract_names):
    if result.cell(name) is None:
        print(f"error: abstract {name} is not in the layout")
        errors += 1
    else:
        print(f"abstract: {name} from its LEF")

if errors:
    sys.exit(1)
result.write(out)  # noqa: F821
print(f"wrote {out}: {result.cells()} cells")  # noqa: F821
