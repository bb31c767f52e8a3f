"""Release 1.1's link-quality alarm, added to the routed 1.0.1 quad as new cells.

The cells come from the ECO's own synthesis of eco/sod_alarm_eco.sv. Its inputs
are tied to the QN nets of registers that the quad already has, and its outputs
to the D pins of the register-file flops whose next state changes, whose old D
nets become its inputs. No cell of 1.0.1 is moved or removed: the new cells are
placed where their pins pull them and legalized into free sites, the new flops
join a core_clk scan chain and hang on nearby core_clk leaves, and only the
nets whose pins changed, and their neighbours', are routed again.
"""

import os
import re

import odb
import plan

design, block = plan.open_design()
db = block.getDb()
design.evalTclString("source flow/eco_route.tcl")
design.evalTclString("eco_start")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_inst(name):
    inst = block.findInst(escaped(name))
    if inst is None:
        raise SystemExit(f"eco_alarm.py: no cell {name} in the routed quad")
    return inst


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# ECO cells, as Yosys wrote them
text = open(os.environ["ALARM_CELLS"]).read()
cells = []
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire"):
        continue
    pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    cells.append((master, name.lstrip("\\"), pins))
if not cells:
    raise SystemExit("eco_alarm.py: the ECO netlist has no cells")
if re.search(r"\bassign\b|1'b", text):
    raise SystemExit("eco_alarm.py: the ECO netlist has an assign or a constant, which this script does not place")

# New registers take the names that the patched top's synthesis gives them, so
# that equivalence and the scan test find them.
synth_names = set(name.lstrip("\\") for name in re.findall(r"DFF\w+\s+(\\\S+|\w+)\s*\(", open(os.environ["ALARM_SYNTH"]).read()))


def register_name(name):
    if name in synth_names:
        return name
    matches = [full for full in synth_names if full.endswith("." + name)]
    if len(matches) != 1:
        raise SystemExit(f"eco_alarm.py: register {name} matches {len(matches)} registers of the patched synthesis")
    return matches[0]


# Ports of the ECO cells on registers of the quad, by bit
def qn_of(register):
    return lambda bit: (register.format(bit=bit, lane=bit), "QN")


register_ports = {
    "core_reset_qn": qn_of("core_reset_n_reg"),
    "core_write_qn": qn_of("core_write_reg"),
    "write_seen_qn": qn_of("u_core_regs.write_seen_reg"),
    # Synthesis named the register file's offset, strobe and data flops after the
    # first lane bridge's inputs, which they feed.
    "word_offset_qn": qn_of("u_bridge0.word_offset[{bit}]_reg"),
    "write_strobe_qn": qn_of("u_bridge0.write_strobe[{bit}]_reg"),
    "write_data_qn": qn_of("u_bridge0.write_data[{bit}]_reg"),
    "sum_valid_qn": qn_of("u_lqm.sum_valid_reg"),
    "sum_lane_qn": qn_of("u_lqm.sum_lane[{bit}]_reg"),
    "sum_low_qn": qn_of("u_lqm.sum_low[{bit}]_reg"),
    "low_count_qn": lambda bit: (f"u_lqm.low_count[{bit // 20}][{bit % 20}]_reg", "QN"),
    "period_beats_qn": lambda bit: (f"u_lqm.period_beats[{bit // 16}][{bit % 16}]_reg", "QN"),
    "lqm_beats_qn": qn_of("lqm_beats[{bit}]_reg"),
    "reg_reset_qn": qn_of("reg_reset_n_reg"),
    # The register file's state is one-hot, a flop for each state code in order:
    # code 2 is WRITE_EXECUTE and code 5 READ_EXECUTE.
    "write_execute_qn": qn_of("u_csr.state[2]_reg"),
    "read_execute_qn": qn_of("u_csr.state[5]_reg"),
    # Address bits 9:6, of which 7:6 carry the name of the lane field
    "block_qn": lambda bit: (["u_csr.lane[0]_reg", "u_csr.lane[1]_reg", "u_csr.word_address[8]_reg",
                              "u_csr.word_address[9]_reg"][bit], "QN"),
    "core_in_reset_qn": qn_of("u_csr.core_in_reset_reg"),
}

# D pins that the ECO cells take over: the old net feeds *_old, and *_new drives the pin.
d_pins = {
    "core_write": lambda bit: "core_write_reg",
    "bresp": lambda bit: "csr_bresp[1]_reg",
    "rresp": lambda bit: "csr_rresp[1]_reg",
    "rdata": lambda bit: f"csr_rdata[{bit}]_reg",
}


def split(signal):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", signal)
    if match:
        return match.group(1), int(match.group(2))
    return signal, 0


# Nets of the ECO cells' ports
nets = {}
anchors = {}
d_targets = {}
taps = []
tap_anchors = {}
for master, name, pins in cells:
    for pin, signal in pins.items():
        if signal in nets or signal in d_targets or signal in anchors:
            continue
        port, bit = split(signal)
        if port in register_ports:
            register, term = register_ports[port](bit)
            inst = find_inst(register)
            net = inst.findITerm(term).getNet()
            if net is None:
                raise SystemExit(f"eco_alarm.py: {register}/{term} drives no net")
            taps.append((signal, inst, net))
            anchors[signal] = [centre(inst)]
        elif port.endswith("_old") and port[:-4] in d_pins:
            inst = find_inst(d_pins[port[:-4]](bit))
            nets[signal] = inst.findITerm("D").getNet()
            anchors[signal] = [centre(inst)]
        elif port.endswith("_new") and port[:-4] in d_pins:
            inst = find_inst(d_pins[port[:-4]](bit))
            d_targets[signal] = inst
            anchors[signal] = [centre(inst)]
        elif port == os.environ["ALARM_SCAN_CLOCK"]:
            continue
        else:
            nets[signal] = None

# New cells and nets
# Each register net of 1.0.1 that the ECO reads gets one small buffer beside its
# flop, the only load that the ECO adds to it. In a first trial the ECO's cells
# hung straight on those nets, and the monitor's own paths from u_lqm.sum_lane
# lost 39 ps (u_lqm.low_count[1][11]_reg at -31.8 ps, eco-1).
tap_buffer = db.findMaster(os.environ["ALARM_TAP_BUFFER"])
new_insts = []
flops = []
for signal, register, net in taps:
    buffer = odb.dbInst_create(block, tap_buffer, escaped(f"eco_alarm_tap_{signal}"))
    buffer.findITerm("A").connect(net)
    nets[signal] = odb.dbNet_create(block, escaped(f"eco_alarm_tap_{signal}_out"))
    buffer.findITerm("Y").connect(nets[signal])
    new_insts.append((buffer, {"A": None, "Y": signal}))
    tap_anchors[buffer.getName()] = centre(register)

# Flops become scan flops of the kit's size 1, as the scan stage swaps them.
scan_flop = db.findMaster("SDFHx1_ASAP7_75t_L")
for master, name, pins in cells:
    if master.startswith("DFFHQN"):
        inst = odb.dbInst_create(block, scan_flop, escaped(register_name(name)))
        flops.append(inst)
    else:
        cell = db.findMaster(master)
        if cell is None:
            raise SystemExit(f"eco_alarm.py: no master {master}")
        inst = odb.dbInst_create(block, cell, escaped(f"eco_alarm{name}"))
    new_insts.append((inst, pins))
    for pin, signal in pins.items():
        if signal == os.environ["ALARM_SCAN_CLOCK"]:
            continue
        if signal in d_targets:
            net = nets.get(signal)
            if net is None:
                net = odb.dbNet_create(block, escaped(f"eco_alarm_{signal}"))
                nets[signal] = net
                target = d_targets[signal].findITerm("D")
                target.disconnect()
                target.connect(net)
        elif nets[signal] is None:
            nets[signal] = odb.dbNet_create(block, escaped(f"eco_alarm{signal}" if signal.startswith("_")
                                                        else f"eco_alarm_{signal}"))
        inst.findITerm(pin).connect(nets[signal])
print(f"eco_alarm.py: {len(new_insts)} cells added, {len(flops)} of them flops")

# Placement targets
# Each new cell starts at the mean of the pins that it joins, found by repeated
# averaging with the existing pins held, then the legalizer puts it in a free site.
clock_port = os.environ["ALARM_SCAN_CLOCK"]
members = {}
for inst, pins in new_insts:
    for signal in pins.values():
        if signal is not None and signal != clock_port:
            members.setdefault(signal, []).append(inst.getName())
x_all = [x for points in anchors.values() for x, _ in points]
y_all = [y for points in anchors.values() for _, y in points]
positions = {inst.getName(): (sum(x_all) / len(x_all), sum(y_all) / len(y_all)) for inst, _ in new_insts}
for name, point in tap_anchors.items():
    positions[name] = point
for _ in range(60):
    for inst, pins in new_insts:
        own = inst.getName()
        if own in tap_anchors:
            continue
        points = []
        for signal in pins.values():
            if signal == clock_port:
                continue
            points.extend(anchors.get(signal, []))
            points.extend(positions[other] for other in members[signal] if other != own)
        if points:
            positions[own] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

core = block.getCoreArea()
for inst, pins in new_insts:
    x, y = positions[inst.getName()]
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    x = int(min(max(x - width / 2, core.xMin()), core.xMax() - width))
    y = int(min(max(y - height / 2, core.yMin()), core.yMax() - height))
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")

design.evalTclString("global_connect")
design.evalTclString("set eco_changed [eco_legalize]")
moved = design.evalTclString("expr {[dict size $eco_changed] - %d}" % len(new_insts))
print(f"eco_alarm.py: legalized; {moved} cells of 1.0.1 changed besides the new ones")
if int(moved) != 0:
    raise SystemExit("eco_alarm.py: the legalizer moved cells of 1.0.1")
spread = [((inst.getLocation()[0] - positions[inst.getName()][0]) ** 2
           + (inst.getLocation()[1] - positions[inst.getName()][1]) ** 2) ** 0.5 for inst, _ in new_insts]
print(f"eco_alarm.py: largest move from its target {plan.microns(block, max(spread)):.1f} um")


# Existing core_clk flops and their leaves
def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def clock_source(inst):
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


clock = clock_port
new_names = set(inst.getName() for inst, _ in new_insts)
domain = []
for inst in block.getInsts():
    if inst.getName() in new_names or not inst.getMaster().getName().startswith("SDFH"):
        continue
    net = inst.findITerm("CLK").getNet()
    leaf = driver(net) if net is not None else None
    if leaf is None or not leaf.getInst().getMaster().getName().startswith("BUF"):
        continue
    if clock_source(inst) == clock:
        domain.append(inst)
if not domain:
    raise SystemExit(f"eco_alarm.py: no {clock} flop on a buffered leaf")

# Clock leaves
# A new flop joins the leaf of the nearest existing flop whose leaf still has room,
# so that it arrives with its neighbours and no leaf gains much load.
room = int(os.environ["ALARM_LEAF_ROOM"])
gained = {}
for flop in flops:
    x, y = centre(flop)
    for inst in sorted(domain, key=lambda other: abs(centre(other)[0] - x) + abs(centre(other)[1] - y)):
        net = inst.findITerm("CLK").getNet()
        if gained.get(net.getName(), 0) < room:
            flop.findITerm("CLK").connect(net)
            gained[net.getName()] = gained.get(net.getName(), 0) + 1
            break
for name, count in sorted(gained.items()):
    print(f"eco_alarm.py: leaf {name} takes {count} new flops")

# Scan
# The new flops are stitched in before the existing core_clk flop nearest to
# their middle, in nearest-neighbour order from the cell that fed it.
middle = (sum(centre(f)[0] for f in flops) / len(flops), sum(centre(f)[1] for f in flops) / len(flops))
after = min(domain, key=lambda inst: abs(centre(inst)[0] - middle[0]) + abs(centre(inst)[1] - middle[1]))
upstream = after.findITerm("SI").getNet()
source = driver(upstream)
point = centre(source.getInst()) if source is not None else centre(after)
order = []
left = list(flops)
while left:
    nearest = min(left, key=lambda inst: abs(centre(inst)[0] - point[0]) + abs(centre(inst)[1] - point[1]))
    order.append(nearest)
    left.remove(nearest)
    point = centre(nearest)
previous = upstream
for flop in order:
    flop.findITerm("SI").connect(previous)
    flop.findITerm("SE").connect(after.findITerm("SE").getNet())
    output = flop.findITerm("QN")
    if output.getNet() is None:
        output.connect(odb.dbNet_create(block, f"{flop.getName()}_scan"))
    previous = output.getNet()
after.findITerm("SI").disconnect()
after.findITerm("SI").connect(previous)
print(f"eco_alarm.py: {len(order)} flops stitched in before {after.getName()}")
with open(os.environ["OUTPUT"].replace(".odb", ".chains"), "w") as file:
    file.write(f"before {after.getName()}\n")
    file.write("".join(f"  {flop.getName()}\n" for flop in order))

# Routing of the changed nets, and timing on their extracted wires
design.evalTclString(f"eco_route $eco_changed $::env(ALARM_NEIGHBOUR_REACH)")
design.evalTclString("set ::clock_tree_built 1")
design.evalTclString("read_sdc $::env(TIMING_SDC)")
design.evalTclString("report_worst_slack -max")
design.evalTclString("report_worst_slack -min")
design.evalTclString("report_tns")
design.evalTclString("report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_alarm*]] "
                     "-group_path_count 5 -format full_clock_expanded")
design.evalTclString("report_checks -path_delay min -through [get_pins -of_objects [get_cells eco_alarm*]] "
                     "-group_path_count 5")
