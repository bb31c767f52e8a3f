"""Writes a copy of a placed database with its first SRAM turned to R90."""

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
sram = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_128x64")
# A firm macro can't be turned, so we release it for the turn.
status = sram.getPlacementStatus()
sram.setPlacementStatus("PLACED")
sram.setOrient("R90")
sram.setPlacementStatus(status)
odb.write_db(db, target)
print(f"{sram.getName()} turned to R90 in {target}")
