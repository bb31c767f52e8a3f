# One GDS of the hand-off set, against its LEF outline and the kit's layer map
import re
import sys

import pya

path, top, lef, layer_map = sys.argv[1:5]


def fail(text):
    print(f"check_handoff: FAIL {path} {text}")
    sys.exit(1)


# Outline of the level's macro in its LEF
try:
    with open(lef) as file:
        lef_text = file.read()
except OSError as error:
    fail(f"has no LEF to compare with: {error}")
macro = re.search(rf"^\s*MACRO\s+{re.escape(top)}\s*$(.*?)^\s*END\s+{re.escape(top)}\s*$", lef_text, re.M | re.S)
if not macro:
    fail(f"has no macro {top} in {lef}")
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
if not size:
    fail(f"has no SIZE for {top} in {lef}")
origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", macro.group(1), re.M)
origin_x, origin_y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
width, height = float(size.group(1)), float(size.group(2))

# Layer and datatype pairs that the kit's layer map names
named = {}
try:
    with open(layer_map) as file:
        for line in file:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                fail(f"can't be judged: unparsed line in {layer_map}: {line.strip()}")
            named[(int(fields[2]), int(fields[3]))] = f"{fields[0]} {fields[1]}"
except OSError as error:
    fail(f"can't be judged without the layer map: {error}")
if not named:
    fail(f"can't be judged: {layer_map} names no layer")

layout = pya.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    fail(f"can't be read: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"has the top cells {tops}, not {top}")
cell = layout.top_cell()

# Box against the outline, to the database unit
failures = []
box = cell.dbbox()
expected = pya.DBox(0.0 - origin_x, 0.0 - origin_y, width - origin_x, height - origin_y)
tolerance = layout.dbu / 2
if any(abs(found - wanted) > tolerance for found, wanted in
       zip((box.left, box.bottom, box.right, box.top), (expected.left, expected.bottom, expected.right, expected.top))):
    failures.append(f"has the box {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}),"
                    f" not its LEF outline {width:.3f} x {height:.3f} um from ({expected.left:.3f}, {expected.bottom:.3f})")

# Layers with shapes anywhere in the tree
used = []
for index in layout.layer_indexes():
    if not cell.bbox_per_layer(index).empty():
        info = layout.get_info(index)
        used.append((info.layer, info.datatype))
unnamed = sorted(pair for pair in used if pair not in named)
for layer, datatype in unnamed:
    reach = cell.dbbox_per_layer(layout.layer(layer, datatype))
    failures.append(f"has shapes on layer {layer}/{datatype}, which the kit's layer map does not name"
                    f" (box {reach.left:.3f}, {reach.bottom:.3f} to {reach.right:.3f}, {reach.top:.3f} um)")

for failure in failures:
    print(f"check_handoff: FAIL {path} {failure}")
if failures:
    sys.exit(1)
print(f"check_handoff: {path} reads, {layout.cells()} cells, top {top} {box.width():.3f} x {box.height():.3f} um"
      f" as its LEF outline, {len(used)} layers, each named in the kit's layer map")
