# Stream-out: the routed DEF with the kit's cell layouts and the blocks' own GDS merged in
import os
import re
import sys

import pya

tech = pya.Technology()
tech.load(os.environ["GDS_LYT"])
options = tech.load_layout_options
# The reader takes a relative LEF path from the DEF's folder, and a block it
# cannot find becomes an empty dummy macro, which puts a mirrored block a whole
# width off its place. So every path is made absolute.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in
    os.environ["KIT_TECH_LEF"].split() + os.environ["KIT_CELL_LEFS"].split() +
    os.environ["KIT_SRAM_LEF"].split() + os.environ["KIT_BLOCK_LEFS"].split()]
options.lefdef_config.read_lef_with_def = False

# Drawn geometry only
# The platform's reader settings also stream placement blockages, macro halos and
# regions, on layers that the kit's layer map does not name and partly outside the
# die. We leave them out, and draw the die outline on BOUNDARY so that the top
# cell's box is the LEF outline.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_blockages = False
options.lefdef_config.produce_obstructions = False
options.lefdef_config.cell_outline_layer = "BOUNDARY"

layout = pya.Layout()
layout.read(os.environ["INPUT"], options)
top_name = os.environ["GDS_TOP"]
top_index = layout.cell(top_name).cell_index()

# Every cell but the top and the DEF's vias is taken from its own GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["GDS_CELLS"].split() + os.environ["GDS_BLOCKS"].split():
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# The kit's register file has a timing view and a LEF but no layout, so it stays an
# empty cell. Any other empty cell is a fault.
allowed_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.fullmatch(cell.name):
        print(f"gds.py: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds.py: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

result.write(os.environ["OUTPUT"])
print(f"gds.py: wrote {os.environ['OUTPUT']} with {result.cells()} cells")
