"""Writes a copy of a database with every other LVT cell swapped to its SLVT twin."""

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
swapped = 0
# The routed levels hold their scheduled offsets and clock balance cells as
# dont_touch, which OpenDB refuses to swap.
lvt = [inst for inst in block.getInsts() if inst.getMaster().getName().endswith("_ASAP7_75t_L")
       and inst.getMaster().getType() == "CORE" and not inst.isDoNotTouch()]
for inst in lvt[::2]:
    twin = db.findMaster(inst.getMaster().getName()[:-1] + "SL")
    if twin is not None and inst.swapMaster(twin):
        swapped += 1
odb.write_db(db, target)
print(f"{swapped} of {len(lvt)} LVT cells swapped to SLVT in {target}")
