# Copy of a GDS with release 1.0's SRAM halo on layer 31/0, past the east edge
import sys

import pya

source, target = sys.argv[1:3]
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
box = top.dbbox()
layer = layout.layer(31, 0)
top.shapes(layer).insert(pya.DBox(box.right - 11.463, box.bottom + 50.896, box.right + 0.897, box.bottom + 88.496))
layout.write(target)
