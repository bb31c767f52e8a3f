"""Writes a database's logic netlist and its masters' pin directions (openroad -python)."""

import argparse
import json

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--pins", required=True)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
if block is None:
    raise SystemExit(f"{args.odb} holds no block")

# Masters in use
masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
pins = {}
physical = []
for name, master in masters.items():
    signal = {term.getName(): term.getIoType().lower() for term in master.getMTerms()
              if term.getSigType() not in ("POWER", "GROUND")}
    if signal:
        pins[name] = signal
    else:
        physical.append(name)

# Taps, fill and decaps have no logic, so the netlist leaves them out.
design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical)}}} {args.netlist}")

with open(args.pins, "w") as file:
    json.dump({"top": block.getName(), "pins": pins, "physical": sorted(physical)}, file, indent=1)
print(f"scan_shift_write: {len(pins)} logic masters, {len(physical)} physical ones left out")
