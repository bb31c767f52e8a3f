"""Writes a copy of a stitched database with one fault on a chain (openroad -python)."""

import argparse

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--fault", required=True, choices=["scan_enable_low", "skipped_flop"])
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--position", type=int, default=100)
args = parser.parse_args()

# Flops of the chain in shift order
order = []
current = None
with open(args.chains) as file:
    for line in file:
        words = line.split()
        if line.startswith("chain"):
            current = int(words[1])
        elif current == args.chain and words:
            order.append(words[0])

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
flop = block.findInst(order[args.position])
if flop is None:
    raise SystemExit(f"no flop {order[args.position]} in {args.odb}")

if args.fault == "scan_enable_low":
    # The flop's SE goes to a tie-low cell of its own, so it captures D while the rest shift.
    tie = odb.dbInst_create(block, block.getDb().findMaster("TIELOx1_ASAP7_75t_L"), "broken_scan_enable_tie")
    net = odb.dbNet_create(block, "broken_scan_enable")
    tie.findITerm("L").connect(net)
    flop.findITerm("SE").disconnect()
    flop.findITerm("SE").connect(net)
else:
    # The next flop takes its SI from the same net, so the chain forks and this flop drops out.
    following = block.findInst(order[args.position + 1])
    following.findITerm("SI").disconnect()
    following.findITerm("SI").connect(flop.findITerm("SI").getNet())

print(f"break_chain: {args.fault} at chain {args.chain} flop {args.position} ({flop.getName()})")
design.evalTclString(f"write_db {args.output}")
