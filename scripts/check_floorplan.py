"""Holds a placed database and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

import odb


LANES = 4

# Floorplan targets
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 3.0
LANE_WIDTH_UM = 64.0
CHANNEL_MAX_UM = 12.0
SOUTH_BAND_MAX_UM = 5.0
FLUSH_UM = 1.0
# The same halo that the flow leaves around an SRAM for taps and its grid
KEEPOUT_UM = 2.0
LEGAL_ORIENTATIONS = ("R0", "MY")
TOP_SIGNAL_LAYER = {"sod_lane": "M5", "sod_quad": "M7"}

SOUTH_PINS = {
    "sod_lane": r"lane_clk|adc_sample\[\d+\]|pi_code\[\d+\]|pi_strobe",
    "sod_quad": r"lane\d_clk|lane\d_adc_sample\[\d+\]|lane\d_pi_code\[\d+\]|lane\d_pi_strobe",
}

# Scan chains by clock, as "clock=first:count"
SCAN_DOMAINS = {
    "sod_lane": "lane_clk=0:8",
    "sod_quad": "lane0_clk=32:2 lane1_clk=34:2 lane2_clk=36:2 lane3_clk=38:2 core_clk=40:6 reg_clk=46:2",
}

# Partition chains that pass through the quad
PARTITION_CHAINS = {"sod_quad": "lane0_clk=0:8 lane1_clk=8:8 lane2_clk=16:8 lane3_clk=24:8"}

# Cells that may stand in a keep-out
PHYSICAL_ONLY = ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER")


class Checker:
    def __init__(self, level, block, settings):
        self.level = level
        self.block = block
        self.settings = settings
        self.violations = []
        self.notes = []
        self.tech = block.getTech()
        self.top_layer = self.tech.findLayer(TOP_SIGNAL_LAYER[level])

    def fail(self, check, text):
        self.violations.append(f"{check}: {text}")

    def setting(self, name):
        if name not in self.settings or self.settings[name] == "":
            raise RuntimeError(f"the flow gives {self.level} no setting {name}")
        return self.settings[name]

    def um(self, value):
        return value / self.block.getDbUnitsPerMicron()

    def box_um(self, box):
        return "({:.2f} {:.2f}) to ({:.2f} {:.2f})".format(
            self.um(box.xMin()), self.um(box.yMin()), self.um(box.xMax()), self.um(box.yMax()))

    def macros(self, master=None):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()
                and (master is None or inst.getMaster().getName() == master)]

    def partitions(self):
        found = {}
        for inst in self.macros("sod_lane"):
            match = re.fullmatch(r"u_lane(\d)", inst.getName())
            if match:
                found[int(match.group(1))] = inst
        return found

    # Utilization
    def utilization(self):
        core = self.block.getCoreArea()
        core_area = self.um(core.dx()) * self.um(core.dy())
        used = 0.0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if not master.isFiller():
                used += self.um(master.getWidth()) * self.um(master.getHeight())
        utilization = 100.0 * used / core_area
        self.notes.append(f"utilization {utilization:.1f}% of {core_area:.0f} um2")
        if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
            self.fail("utilization", f"{utilization:.1f}%, planned {UTILIZATION_PCT:.0f}% +- "
                      f"{UTILIZATION_TOLERANCE_PCT:.0f}")

        width = float(self.setting("FLOORPLAN_WIDTH"))
        die_width = self.um(self.block.getDieArea().dx())
        if abs(width - LANE_WIDTH_UM) > 0.001 or abs(die_width - LANE_WIDTH_UM) > 0.001:
            self.fail("outline", f"FLOORPLAN_WIDTH is {width} and the die {die_width:.3f} um wide, "
                      f"planned {LANE_WIDTH_UM:.0f} um")

    # Macros
    def macro_placement(self):
        die = self.block.getDieArea()
        core = self.block.getCoreArea()
        found = self.macros()
        if not found:
            self.fail("macros", "the design has no macro")
        for inst in found:
            name = inst.getName()
            box = inst.getBBox()
            if not inst.isPlaced():
                self.fail("macros", f"{name} is not placed")
                continue
            if inst.getOrient() not in LEGAL_ORIENTATIONS:
                self.fail("orientation", f"{name} is {inst.getOrient()}, but only R0 and MY keep the poly direction")
            if not contains(die, box):
                self.fail("macros", f"{name} at {self.box_um(box)} lies outside the die")
            elif not contains(core, box):
                self.fail("macros", f"{name} at {self.box_um(box)} lies outside the core")

        if self.level == "sod_lane":
            for inst in self.macros("fakeregfile_128x64"):
                if inst.getOrient() == "MY":
                    self.fail("orientation", f"{inst.getName()} is MY, planned R0 with its pins facing west")
                gap = self.um(core.xMax() - inst.getBBox().xMax())
                if gap > FLUSH_UM:
                    self.fail("macros", f"{inst.getName()} stands {gap:.2f} um off the east core edge")

    def quad_rows(self):
        die = self.block.getDieArea()
        core = self.block.getCoreArea()
        partitions = self.partitions()
        if sorted(partitions) != list(range(LANES)):
            self.fail("partitions", f"found lane partitions {sorted(partitions)}, planned u_lane0 to u_lane{LANES - 1}")
            return

        # One row along the south edge, in lane order
        for lane, inst in sorted(partitions.items()):
            band = self.um(inst.getBBox().yMin() - die.yMin())
            if band > SOUTH_BAND_MAX_UM:
                self.fail("partitions", f"u_lane{lane} stands {band:.2f} um above the south edge, "
                          f"at most {SOUTH_BAND_MAX_UM:.0f} um")
        ordered = sorted(partitions.values(), key=lambda inst: inst.getBBox().xMin())
        if [inst.getName() for inst in ordered] != [f"u_lane{lane}" for lane in range(LANES)]:
            self.fail("partitions", "partitions are not in lane order from west to east")

        # Channels between the partitions and to the core edges
        edges = [("the west core edge", core.xMin())]
        for inst in ordered:
            edges += [(inst.getName(), inst.getBBox().xMin()), (inst.getName(), inst.getBBox().xMax())]
        edges.append(("the east core edge", core.xMax()))
        for (west_name, west), (east_name, east) in zip(edges[0::2], edges[1::2]):
            width = self.um(east - west)
            if width < 0:
                self.fail("channels", f"{west_name} and {east_name} overlap")
            elif width > CHANNEL_MAX_UM:
                self.fail("channels", f"the channel between {west_name} and {east_name} is {width:.2f} um wide, "
                          f"at most {CHANNEL_MAX_UM:.0f} um")

        # Each LLR SRAM above its own lane, flush with the north core edge
        srams = self.macros("fakeregfile_128x64")
        if len(srams) != LANES:
            self.fail("sram", f"{len(srams)} LLR SRAMs, planned {LANES}")
        for inst in srams:
            match = re.match(r"u_llr_buffer(\d)\.", inst.getName())
            if not match or int(match.group(1)) not in partitions:
                self.fail("sram", f"{inst.getName()} belongs to no lane")
                continue
            lane = int(match.group(1))
            box = inst.getBBox()
            column = partitions[lane].getBBox()
            centre = (box.xMin() + box.xMax()) // 2
            if not column.xMin() <= centre <= column.xMax() or box.yMin() < column.yMax():
                self.fail("sram", f"{inst.getName()} at {self.box_um(box)} is not above u_lane{lane} "
                          f"at {self.box_um(column)}")
            gap = self.um(core.yMax() - box.yMax())
            if gap > FLUSH_UM:
                self.fail("sram", f"{inst.getName()} stands {gap:.2f} um below the north core edge")

    # Keep-outs
    # Router cell edges
    # A routed database holds the global router's cells; before routing, the
    # floorplan's setting stands in for them.
    def route_cells(self):
        grid = self.block.getGCellGrid()
        if grid is not None and grid.getGridX():
            edges = grid.getGridX()
            self.notes.append(f"router cell edges from the database, {len(edges)} in x")
        else:
            step = round(float(self.setting("FLOORPLAN_ROUTE_CELL")) * self.block.getDbUnitsPerMicron())
            edges = range(0, self.block.getDieArea().xMax() + step, step)
            self.notes.append(f"router cell edges every {self.um(step):.3f} um, from FLOORPLAN_ROUTE_CELL")
        for inst in self.macros("fakeregfile_128x64"):
            pitch = None
            for term in inst.getITerms():
                if term.getSigType() != "SIGNAL" or not term.getMTerm().getMPins():
                    continue
                if pitch is None:
                    layer = term.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer()
                    pitch = self.block.findTrackGrid(layer).getGridPatternX(0)[2]
                box = term.getBBox()
                cut = [edge for edge in edges if box.xMin() - pitch < edge < box.xMax() + pitch]
                if cut:
                    self.fail("route cells", f"{inst.getName()}/{term.getMTerm().getName()} at "
                              f"{self.box_um(box)} is within a track of the router cell edge at "
                              f"x = {self.um(cut[0]):.3f} um")
                    break

    def keepouts(self):
        margin = self.block.micronsToDbu(KEEPOUT_UM)
        cells = [inst for inst in self.block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced()
                 and inst.getMaster().getType() not in PHYSICAL_ONLY]
        for macro in self.macros("fakeregfile_128x64"):
            box = macro.getBBox()
            inside = []
            for cell in cells:
                other = cell.getBBox()
                if other.xMax() > box.xMin() - margin and other.xMin() < box.xMax() + margin \
                        and other.yMax() > box.yMin() - margin and other.yMin() < box.yMax() + margin:
                    inside.append(cell.getName())
            if inside:
                self.fail("keepout", f"{len(inside)} cells stand within {KEEPOUT_UM} um of {macro.getName()}, "
                          f"such as {inside[0]}")

        # At the quad the channels beside the partitions carry only routing and supply.
        partitions = self.partitions() if self.level == "sod_quad" else {}
        if partitions:
            bottom = min(inst.getBBox().yMin() for inst in partitions.values())
            top = max(inst.getBBox().yMax() for inst in partitions.values())
            inside = [cell.getName() for cell in cells
                      if cell.getBBox().yMax() > bottom and cell.getBBox().yMin() < top]
            if inside:
                self.fail("keepout", f"{len(inside)} cells stand beside the partitions, such as {inside[0]}")

    # Pins
    def pin_sides(self, bterm):
        die = self.block.getDieArea()
        sides = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.yMin() <= die.yMin():
                    sides.add("south")
                if box.yMax() >= die.yMax():
                    sides.add("north")
                if box.xMin() <= die.xMin():
                    sides.add("west")
                if box.xMax() >= die.xMax():
                    sides.add("east")
        return sides

    def pins(self):
        die = self.block.getDieArea()
        partitions = self.partitions() if self.level == "sod_quad" else {}
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = bterm.getName()
            if not bterm.getBPins():
                self.fail("pins", f"{name} has no pin")
                continue
            planned = "south" if re.fullmatch(SOUTH_PINS[self.level], name) else "north"
            sides = self.pin_sides(bterm)
            if sides != {planned}:
                self.fail("pins", f"{name} is on the {' and '.join(sorted(sides)) or 'no'} edge, planned {planned}")
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer()
                    if layer.getRoutingLevel() > self.top_layer.getRoutingLevel():
                        self.fail("layers", f"pin {name} is on {layer.getName()}, above {self.top_layer.getName()}")
            centre = (bterm.getBBox().xMin() + bterm.getBBox().xMax()) // 2
            if self.level == "sod_lane" and name == "lane_clk":
                offset = self.um(abs(2 * centre - die.xMin() - die.xMax()) // 2)
                if offset > self.um(die.dx()) / 8:
                    self.fail("pins", f"lane_clk is {offset:.2f} um off the middle of the south edge")
            lane = re.match(r"lane(\d)_", name)
            if planned == "south" and lane and int(lane.group(1)) in partitions:
                column = partitions[int(lane.group(1))].getBBox()
                if not column.xMin() <= centre <= column.xMax():
                    self.fail("pins", f"{name} at x = {self.um(centre):.2f} um is not over u_lane{lane.group(1)}")

    # Routing layers
    def layers(self):
        for name, value in sorted(self.settings.items()):
            if "LAYER" not in name or "SUPPLY" in name or name.startswith("GRID_"):
                continue
            for word in re.split(r"[\s-]+", value):
                layer = self.tech.findLayer(word)
                if layer is None:
                    raise RuntimeError(f"setting {name} names {word}, which is no layer")
                if layer.getRoutingLevel() > self.top_layer.getRoutingLevel():
                    self.fail("layers", f"{name} = {value}, above {self.top_layer.getName()}")
        level = self.block.getMaxRoutingLayer()
        if level > self.top_layer.getRoutingLevel():
            self.fail("layers", f"the database routes signals up to {self.tech.findRoutingLayer(level).getName()}")

    # Scan chains
    def scan(self):
        planned = parse_domains(SCAN_DOMAINS[self.level])
        if parse_domains(self.setting("SCAN_DOMAINS")) != planned:
            self.fail("scan", f"SCAN_DOMAINS = {self.setting('SCAN_DOMAINS')}, planned {SCAN_DOMAINS[self.level]}")

        # The partitions' chains pass straight through the quad.
        for clock, (first, count) in sorted(parse_domains(PARTITION_CHAINS.get(self.level, "")).items()):
            for bit in range(first, first + count):
                self.chain(bit, clock)

        own = [bit for first, count in planned.values() for bit in range(first, first + count)]
        if not any(driven_by_logic(self.block.findBTerm(f"scan_out[{bit}]")) for bit in own):
            self.notes.append(f"{len(own)} scan chains of {self.level} are not stitched yet")
            return
        flops = 0
        for clock, (first, count) in sorted(planned.items(), key=lambda item: item[1]):
            for bit in range(first, first + count):
                flops += self.chain(bit, clock)
        self.notes.append(f"{flops} scan flops in {len(own)} chains")
        left = [inst.getName() for inst in self.block.getInsts() if is_flop(inst) and not inst.getUserFlag1()]
        if left:
            self.fail("scan", f"{len(left)} scan flops are on no chain, such as {left[0]}")

    def chain(self, bit, clock):
        """Follows chain bit from scan_in to scan_out and returns the number of flops on it."""
        start = self.block.findBTerm(f"scan_in[{bit}]")
        end = f"scan_out[{bit}]"
        if start is None or self.block.findBTerm(end) is None:
            self.fail("scan", f"chain {bit} has no scan_in or scan_out port")
            return 0
        length = 0
        last = None
        clocks = set()
        loads = chain_loads(start.getNet())
        while True:
            if len(loads) != 1:
                self.fail("scan", f"chain {bit} forks or stops after {length} flops"
                          + (f" at {last.getName()}" if last else ""))
                break
            kind, item = loads[0]
            if kind == "port":
                if item.getName() != end:
                    self.fail("scan", f"chain {bit} ends at {item.getName()}")
                break
            inst = item.getInst()
            if kind == "block":
                clocks.add(clock_source(inst.findITerm("lane_clk")))
                output = inst.findITerm(item.getMTerm().getName().replace("scan_in", "scan_out"))
            elif inst.getUserFlag1():
                self.fail("scan", f"chain {bit} meets {inst.getName()} twice")
                break
            else:
                inst.setUserFlag1()
                length += 1
                last = inst
                clocks.add(clock_source(inst.findITerm("CLK")))
                output = inst.findITerm("QN")
            loads = chain_loads(output.getNet())
        if clocks and clocks != {clock}:
            self.fail("scan", f"chain {bit} is clocked by {', '.join(sorted(map(str, clocks)))}, planned {clock}")
        if last is not None and re.search(self.setting("SCAN_NOT_LAST"), last.getName()):
            self.fail("scan", f"chain {bit} ends on the synchronizer stage {last.getName()}")
        return length


def parse_domains(text):
    """{clock: (first chain, count)} from "clock=first:count ..."."""
    domains = {}
    for item in text.split():
        clock, chains = item.split("=")
        first, count = (int(value) for value in chains.split(":"))
        domains[clock] = (first, count)
    return domains


def contains(outer, inner):
    return outer.xMin() <= inner.xMin() and inner.xMax() <= outer.xMax() \
        and outer.yMin() <= inner.yMin() and inner.yMax() <= outer.yMax()


def is_flop(inst):
    return inst.findITerm("SI") is not None and inst.findITerm("CLK") is not None


def through(inst):
    """The output of a buffer or inverter, else None."""
    inputs = [term for term in inst.getITerms() if term.isInputSignal()]
    outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
    if len(inputs) == 1 and len(outputs) == 1:
        return outputs[0]
    return None


def chain_loads(net):
    """Scan inputs and scan outputs that a chain net reaches, through buffers and inverters."""
    found = []
    pending = [net]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        found += [("port", bterm) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out[")]
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            if term.getMTerm().getName() == "SI":
                found.append(("flop", term))
            elif term.getInst().getMaster().isBlock() and term.getMTerm().getName().startswith("scan_in["):
                found.append(("block", term))
            elif through(term.getInst()) is not None:
                pending.append(through(term.getInst()).getNet())
    return found


def clock_source(term):
    """The clock port behind a clock pin, through buffers, inverters and clock gates."""
    for _ in range(64):
        net = term.getNet()
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        driver = next((item for item in net.getITerms() if item.isOutputSignal()), None)
        if driver is None:
            return None
        cell = driver.getInst()
        if cell.findITerm("GCLK") is not None:
            term = cell.findITerm("CLK")
        elif through(cell) is not None:
            term = next(item for item in cell.getITerms() if item.isInputSignal())
        else:
            return None
    return None


def driven_by_logic(bterm):
    """Whether an output port is driven by more than a tie cell and its buffers."""
    net = bterm.getNet()
    for _ in range(64):
        driver = None if net is None else next((item for item in net.getITerms() if item.isOutputSignal()), None)
        if driver is None:
            return False
        cell = driver.getInst()
        if cell.getMaster().getName().startswith("TIE"):
            return False
        if through(cell) is None:
            return True
        net = next(item for item in cell.getITerms() if item.isInputSignal()).getNet()
    return True


def flow_settings(level):
    """The settings that the Makefile hands to the level's stages, the level's own ones winning."""
    rules = ("print-settings:\n\t@:\n"
             "$(foreach name,$(.VARIABLES),$(if $(filter $(origin $(name)),file command line override),"
             "$(info $(name)=$(strip $($(name))))))\n")
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as handle:
        handle.write(rules)
    try:
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "Makefile", "-f", handle.name,
                                 "print-settings"], cwd=root, capture_output=True, text=True, check=True)
    finally:
        os.unlink(handle.name)
    shared = {}
    own = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        if name.startswith(level + "_"):
            own[name[len(level) + 1:]] = value
        elif re.fullmatch(r"[A-Z][A-Z0-9_]*", name):
            shared[name] = value
    shared.update(own)
    return shared


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(TOP_SIGNAL_LAYER), required=True)
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()

    try:
        settings = flow_settings(args.level)
        db = odb.dbDatabase.create()
        if not os.path.isfile(args.odb):
            raise RuntimeError(f"there is no database {args.odb}")
        odb.read_db(db, args.odb)
        block = db.getChip().getBlock() if db.getChip() else None
        if block is None:
            raise RuntimeError(f"{args.odb} holds no design")
        if block.getName() != args.level:
            raise RuntimeError(f"{args.odb} holds {block.getName()}, not {args.level}")
        checker = Checker(args.level, block, settings)
        if args.level == "sod_lane":
            checker.utilization()
        checker.macro_placement()
        if args.level == "sod_quad":
            checker.quad_rows()
            checker.route_cells()
        checker.keepouts()
        checker.pins()
        checker.layers()
        checker.scan()
    except Exception as error:
        print(f"check_floorplan: FAIL can't check {args.odb}: {error}")
        sys.exit(1)

    for line in checker.notes:
        print(f"check_floorplan: {line}")
    for line in checker.violations:
        print(f"check_floorplan: FAIL {line}")
    if checker.violations:
        print(f"check_floorplan: {len(checker.violations)} violations in {args.odb}")
        sys.exit(1)
    print(f"check_floorplan: PASS {args.odb}")


if __name__ == "__main__":
    main()
