"""Feed points of the quad's supply nets under the bumps, for signoff's IR analysis.

Writes the [power] sources of signoff/sod_quad.toml between its marker lines.
Each rail has bumps at a 50 um pitch with 16 um pads, the VDD array starting on
the first VDD stripe and the VSS array 25 um east of the first VSS stripe, with
rows 25 um apart between the rails. A bump feeds its rail at points every
micron along each of that rail's M9 stripes whose centre lies under its pad.
Run: openroad -python -no_splash -exit scripts/bump_sources.py ODB CONFIG
"""
import sys

import odb

PITCH = 50.0
PAD = 16.0
STEP = 1.0
FIRST_ROW = {"VDD": 25.0, "VSS": 50.0}
FIRST_COLUMN = {"VDD": 0.0, "VSS": 25.0}
BEGIN = "# bump sources, written by scripts/bump_sources.py from the routed quad"
END = "# end of bump sources"

if len(sys.argv) != 3:
    sys.exit("usage: bump_sources.py ODB CONFIG")
odb_path, config_path = sys.argv[1:]

database = odb.dbDatabase.create()
if odb.read_db(database, odb_path) is None:
    sys.exit(f"bump_sources.py: can't read {odb_path}")
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
top = die.yMax() / micron

# M9 stripes of each rail, as (x, y low, y high)
stripes = {"VDD": [], "VSS": []}
for net in block.getNets():
    if net.getName() not in stripes:
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia() or wire.getTechLayer().getName() != "M9":
                continue
            x = (wire.xMin() + wire.xMax()) / 2 / micron
            stripes[net.getName()].append((x, wire.yMin() / micron, wire.yMax() / micron))
for rail, found in stripes.items():
    if len(found) < 2:
        sys.exit(f"bump_sources.py: {rail} has {len(found)} M9 stripes")
    found.sort()

# Bumps every 50 um each way, and their feed points
right = die.xMax() / micron
lines = [BEGIN]
for rail in ("VDD", "VSS"):
    column = stripes[rail][0][0] + FIRST_COLUMN[rail]
    columns = []
    while column < right:
        columns.append(column)
        column += PITCH
    points = []
    bumps = 0
    row = FIRST_ROW[rail]
    while row < top:
        for column in columns:
            fed = False
            for x, low, high in stripes[rail]:
                if abs(x - column) > PAD / 2:
                    continue
                start = max(low, row - PAD / 2)
                stop = min(high, row + PAD / 2)
                if stop - start < STEP:
                    continue
                fed = True
                y = start
                while y <= stop + 1e-9:
                    points.append(f'["M9", {x:.3f}, {y:.3f}]')
                    y += STEP
            bumps += fed
        row += PITCH
    if not points:
        sys.exit(f"bump_sources.py: no bump reaches a {rail} stripe")
    lines.append(f"# {rail}: {bumps} bumps, {len(points)} points")
    lines.append(f"sources.{rail} = [")
    lines.extend(f"    {point}," for point in points)
    lines.append("]")
lines.append(END)

with open(config_path) as handle:
    text = handle.read()
if BEGIN not in text or END not in text:
    sys.exit(f"bump_sources.py: {config_path} has no marker lines")
head, rest = text.split(BEGIN, 1)
tail = rest.split(END, 1)[1]
with open(config_path, "w") as handle:
    handle.write(head + "\n".join(lines) + tail)
print(f"bump_sources.py: wrote {config_path}")
