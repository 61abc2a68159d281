import os
import re
import sys

import pya

# inputs come as -rd options: design (the DEF), out, top, tech (the platform's .lyt), lefs,
# cells (the kit's GDS files) and allow_empty (a pattern for cells without a layout)
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology's LEF paths count from the folder of the DEF, so they are replaced by the
# absolute paths of the flow's own LEFs, or the vias would be lost with only a warning.
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: no cell {top} in the DEF")

# cells from the kit's GDS in place of their LEF views
# Each library cell is emptied first, so that reading the kit's files fills it with its
# own layout. Vias and the top cell keep what the DEF gave them.
allowed = re.compile(allow_empty)
kit = pya.Layout()
for path in cells.split():
    kit.read(path)
kit_cells = {cell.name for cell in kit.each_cell()}
for cell in layout.each_cell():
    if cell.name in kit_cells or allowed.fullmatch(cell.name):
        cell.clear()
for path in cells.split():
    layout.read(path)

# pin shapes as metal
# The DEF pins are drawn on the pin datatype only, while the rule deck reads the drawing
# datatype, so the top cell's pin shapes are copied there.
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != 251:
        continue
    drawing = layout.layer(info.layer, 0)
    top_cell.shapes(drawing).insert(top_cell.shapes(layer_index))

# the design alone, with its cells as instances
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)

empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and cell.cell_index() != result_top.cell_index() and not allowed.fullmatch(cell.name)]
if empty:
    sys.exit("gds: cells without a layout: " + " ".join(sorted(empty)))

os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
result.write(out)
print(f"gds: wrote {out} with {sum(1 for _ in result.each_cell())} cells")
