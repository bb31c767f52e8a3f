"""Copies a database with one buffer added under a name that no step of the flow gives."""

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
master = db.findMaster("BUFx2_ASAP7_75t_L")
if master is None:
    sys.exit(f"{source} has no BUFx2_ASAP7_75t_L")
odb.dbInst_create(block, master, "stray_buffer")
odb.write_db(db, target)
