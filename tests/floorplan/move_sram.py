"""Writes a copy of a quad database with lane 2's SRAM moved so that a router cell
edge cuts its pins."""

import sys

import odb

source, target, cell = sys.argv[1], sys.argv[2], float(sys.argv[3])
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
sram = block.findInst("u_llr_buffer2.u_sram.u_ram")
step = round(cell * block.getDbUnitsPerMicron())
box = next(term for term in sram.getITerms() if term.getSigType() == "SIGNAL").getBBox()
edge = (box.xMax() // step + 1) * step
shift = edge - box.xMin() - box.dx() // 2

# A firm macro can't be moved, so we release it for the move.
status = sram.getPlacementStatus()
sram.setPlacementStatus("PLACED")
x, y = sram.getLocation()
sram.setLocation(x + shift, y)
sram.setPlacementStatus(status)
odb.write_db(db, target)
print(f"{sram.getName()} moved {shift / block.getDbUnitsPerMicron():.3f} um east in {target}")
