# One GDS of the hand-off set: it must read, and hold its level as the only top cell.
import sys

import pya

path, top = sys.argv[1], sys.argv[2]
layout = pya.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    print(f"check_handoff: FAIL {path} can't be read: {error}")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    print(f"check_handoff: FAIL {path} has the top cells {tops}, not {top}")
    sys.exit(1)
box = layout.top_cell().dbbox()
print(f"check_handoff: {path} reads, {layout.cells()} cells, top {top} {box.width():.2f} x {box.height():.2f} um")
