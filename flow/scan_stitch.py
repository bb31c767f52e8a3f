"""Stitches the scan flops into chains by location, one clock domain per chain.

Each domain's flops are cut into as many columns of equal count as it has
chains. A chain enters at its scan_in pin, runs south through the west half of
its column and back north through the east half to its scan_out pin, so every
hop stays short and on one clock leaf. SDFHx* has only QN, so the data is
inverted at every hop; the shift test follows the chain order in the report.
"""

import os
import re

import odb
import plan

design, block = plan.open_design()
db = block.getDb()
buffer_master = db.findMaster(os.environ["SCAN_BUFFER"])
scan_enable = block.findNet(os.environ["SCAN_ENABLE"])
not_last = re.compile(os.environ["SCAN_NOT_LAST"])

# Chains of each domain, as "clock=first:count"
domains = {}
for item in os.environ["SCAN_DOMAINS"].split():
    clock, chains = item.split("=")
    first, count = (int(value) for value in chains.split(":"))
    domains[clock] = list(range(first, first + count))


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def clock_source(inst):
    """The clock port behind a flop, through buffers, inverters and clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [term.getName() for term in net.getBTerms()]
        if ports:
            return ports[0]
        term = driver(net)
        if term is None:
            return None
        cell = term.getInst()
        inputs = [pin for pin in ("CLK", "A") if cell.findITerm(pin) is not None]
        if not inputs:
            return None
        net = cell.findITerm(inputs[0]).getNet()
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def port_buffer(name, input_net, output_net, port):
    """A buffer right at a scan port, so the port sees one cell and the chain no long wire."""
    buffer = odb.dbInst_create(block, buffer_master, name)
    buffer.findITerm("A").connect(input_net)
    buffer.findITerm("Y").connect(output_net)
    pin = port.getBBox()
    core = block.getCoreArea()
    y = min(max(pin.yMin(), core.yMin()), core.yMax() - buffer_master.getHeight())
    buffer.setLocation(min(max(pin.xMin(), core.xMin()), core.xMax() - buffer_master.getWidth()), y)
    buffer.setPlacementStatus("PLACED")


def free_port(term):
    """Takes a scan_out port off its tie-off and sweeps the cells that only served it."""
    net = term.getNet()
    term.disconnect()
    # A tie net that still feeds other pins keeps the port's name, and the netlist
    # writer would then drive the port from it as well.
    if net is not None and net.getName() == term.getName():
        net.rename(f"{term.getName()}_tie")
    sweep(net)
    net = odb.dbNet_create(block, f"{term.getName()}_port")
    term.connect(net)
    return net


def sweep(net):
    if net is None or net.getBTerms() or any(t.isInputSignal() for t in net.getITerms()):
        return
    source = driver(net)
    odb.dbNet_destroy(net)
    if source is None:
        return
    inst = source.getInst()
    if any(t.getNet() is not None and t.isOutputSignal() for t in inst.getITerms()):
        return
    inputs = [t.getNet() for t in inst.getITerms() if t.isInputSignal() and t.getNet() is not None]
    odb.dbInst_destroy(inst)
    for upstream in inputs:
        sweep(upstream)


# Scan flops by clock domain
flops = {clock: [] for clock in domains}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH"):
        continue
    clock = clock_source(inst)
    if clock not in flops:
        raise SystemExit(f"{inst.getName()}: clock {clock} has no scan chains")
    flops[clock].append(inst)

report = []
for clock, chains in domains.items():
    members = sorted(flops[clock], key=lambda inst: centre(inst)[0])
    size = -(-len(members) // len(chains))
    for number, chain in enumerate(chains):
        column = members[number * size:(number + 1) * size]
        if not column:
            raise SystemExit(f"chain {chain} of {clock} is empty")
        middle = column[len(column) // 2]
        split = centre(middle)[0]
        west = sorted([i for i in column if centre(i)[0] < split], key=lambda i: -centre(i)[1])
        east = sorted([i for i in column if centre(i)[0] >= split], key=lambda i: centre(i)[1])
        order = west + east

        # No chain may end on a synchronizer's first stage, so the last flop
        # that is none moves to the end.
        if not_last.search(order[-1].getName()):
            plain = [inst for inst in order if not not_last.search(inst.getName())]
            if not plain:
                raise SystemExit(f"chain {chain} holds only synchronizer first stages")
            order.remove(plain[-1])
            order.append(plain[-1])

        # Scan in
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        if scan_in.getNet() is None:
            scan_in.connect(odb.dbNet_create(block, f"scan_in[{chain}]"))
        previous = odb.dbNet_create(block, f"scan_in_{chain}_buffered")
        port_buffer(f"scan_in_buffer_{chain}", scan_in.getNet(), previous, scan_in)

        # Hops
        for inst in order:
            inst.findITerm("SI").connect(previous)
            if inst.findITerm("SE").getNet() is None:
                inst.findITerm("SE").connect(scan_enable)
            output = inst.findITerm("QN")
            if output.getNet() is None:
                output.connect(odb.dbNet_create(block, f"{inst.getName()}_scan"))
            previous = output.getNet()

        # Scan out
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        port_buffer(f"scan_out_buffer_{chain}", previous, free_port(scan_out), scan_out)

        report.append(f"chain {chain} {clock} {len(order)} flops")
        report.extend(f"  {inst.getName()}" for inst in order)

with open(os.environ["OUTPUT"].replace(".odb", ".chains"), "w") as file:
    file.write("\n".join(report) + "\n")
for line in report:
    if line.startswith("chain"):
        print(line)
# The port buffers stand at their pins, which may lie over an SRAM.
design.evalTclString("detailed_placement")
design.evalTclString("global_connect")
plan.save(design)
