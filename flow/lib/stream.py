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
