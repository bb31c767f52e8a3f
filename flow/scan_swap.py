"""Replaces every plain flop with its scan twin (DFFHQNx* by SDFHx*).

Both have only QN and the same function with scan_en low, so the swap keeps the
logic. The scan inputs stay open until the chains are stitched by location after
global placement.
"""

import os
import re

import odb
import plan

design, block = plan.open_design()
db = block.getDb()

scan_enable = block.findNet(os.environ["SCAN_ENABLE"])
if scan_enable is None:
    raise SystemExit(f"no net {os.environ['SCAN_ENABLE']} to drive the scan enables")

# Plain flops
flop = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(L|SL|R)")
swapped = 0
for inst in list(block.getInsts()):
    match = flop.fullmatch(inst.getMaster().getName())
    if not match:
        continue
    twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms()
            if term.getNet() is not None and term.getSigType() not in ("POWER", "GROUND")}
    name = inst.getName()
    odb.dbInst_destroy(inst)

    scan = odb.dbInst_create(block, twin, name)
    for pin, net in nets.items():
        scan.findITerm(pin).connect(net)
    scan.findITerm("SE").connect(scan_enable)
    swapped += 1

# Flops that stay out of scan
left = [inst.getName() for inst in block.getInsts()
        if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
        and not inst.getMaster().getName().startswith(("SDFH", "ICG"))]
if left:
    raise SystemExit(f"flops without a scan twin: {' '.join(left[:20])}")

print(f"scan flops: {swapped}")
plan.save(design)
