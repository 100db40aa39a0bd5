import os
import sys

import klayout.db as db

# INPUTS
arguments = dict(argument.split("=", 1) for argument in sys.argv[1:])
def_file = arguments["def"]
output = arguments["out"]
# The reader takes relative LEF paths from the folder of the DEF.
lef_files = [os.path.abspath(path) for path in arguments["lef"].split()]
gds_files = arguments["gds"].split()

# LAYER MAP
technology = db.Technology()
technology.load(arguments["lyt"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
# Cells come from their own GDS files, so the DEF reader leaves every macro as an empty cell.
lefdef.macro_resolution_mode = 2
# Placement blockages and regions have no mask layer and would land on made-up layer numbers.
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

# DESIGN AND CELLS
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
for gds_file in gds_files:
    layout.read(gds_file)

# The cell libraries bring every cell, and those that the design does not use would stand as more top cells.
for cell_index in list(layout.each_top_cell()):
    if cell_index != top.cell_index():
        layout.prune_cell(cell_index, -1)

# The router's wires stop at the pin shapes, which the DEF reader puts on datatype 16 only.
for layer in range(67, 73):
    pins = layout.find_layer(layer, 16)
    if pins is None:
        continue
    drawing = layout.layer(layer, 20)
    top.shapes(drawing).insert(top.shapes(pins))

# EMPTY CELLS
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index()]
if empty:
    sys.exit("stream_gds: no layout for " + " ".join(sorted(empty)[:20]))

layout.write(output)
print(f"stream_gds: {top.name} with {layout.cells()} cells to {output}")
