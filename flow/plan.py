"""Helpers shared by the floorplan, scan and ECO scripts on OpenDB."""

import os
import re

import odb
from openroad import Design, Tech


def open_design():
    # The Tech object must outlive the Design, or the next Tcl call crashes.
    global tech
    tech = Tech()
    design = Design(tech)
    design.evalTclString("source flow/load.tcl")
    return design, design.getBlock()


def save(design):
    design.evalTclString(f"write_db {os.environ['OUTPUT']}")


def um(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def snap(value, grid, origin=0):
    return origin + int(round((value - origin) / grid)) * grid


def bit_order(name):
    """Sort key that keeps bus bits in numeric order (data[2] before data[10])."""
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match:
        return (match.group(1), int(match.group(2)))
    return (name, -1)


def ports(block, *patterns):
    """Block terminals whose names match any of the patterns, in bus order."""
    found = [
        term for term in block.getBTerms()
        if any(re.fullmatch(pattern, term.getName()) for pattern in patterns)
    ]
    return sorted(found, key=lambda term: bit_order(term.getName()))


def instances_of(block, master_pattern):
    return [
        inst for inst in block.getInsts()
        if re.fullmatch(master_pattern, inst.getMaster().getName())
    ]


def place_macro(block, inst, x, y, orient):
    """Places a macro at (x, y) um, then moves it down and left by less than a track
    pitch, so that the centre of each signal pin lies on a routing track of the
    pin's layer in both directions. The kit's SRAM pins are 24 nm squares, which
    the detailed router cannot reach reliably off the grid."""
    inst.setOrient(orient)
    inst.setLocation(um(block, x), um(block, y))
    term = next(term for term in inst.getITerms()
                if term.getSigType() == "SIGNAL" and term.getMTerm().getMPins())
    layer = term.getMTerm().getMPins()[0].getGeometry()[0].getTechLayer()
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise SystemExit(f"no routing tracks on {layer.getName()} for {inst.getName()}")
    box = term.getBBox()
    x_origin, _, x_step = grid.getGridPatternX(0)
    y_origin, _, y_step = grid.getGridPatternY(0)
    shift_x = (box.xCenter() - x_origin) % x_step
    shift_y = (box.yCenter() - y_origin) % y_step
    inst.setLocation(um(block, x) - shift_x, um(block, y) - shift_y)
    inst.setPlacementStatus("FIRM")


def keep_out(block, inst, x_halo, y_halo, shortest_row=14.0, east=None, west=None, south=None):
    """Clears a macro's halo (um) of rows and of global placement.

    Rows are cut here, macro by macro, because tapcell takes one halo for all.
    A row piece shorter than shortest_row would get no tap, so it goes too. The
    blockage keeps global placement out of the halo, since it does not look at
    rows. east, west and south give one side a halo of its own.
    """
    box = inst.getBBox()
    left = box.xMin() - um(block, x_halo if west is None else west)
    right = box.xMax() + um(block, x_halo if east is None else east)
    bottom = box.yMin() - um(block, y_halo if south is None else south)
    top = box.yMax() + um(block, y_halo)
    odb.dbBlockage_create(block, left, bottom, right, top)
    for row in list(block.getRows()):
        area = row.getBBox()
        if area.yMax() <= bottom or area.yMin() >= top or area.xMax() <= left or area.xMin() >= right:
            continue
        site = row.getSite()
        step = site.getWidth()
        name = row.getName()
        origin_x, origin_y = row.getOrigin()
        orient = row.getOrient()
        pieces = [(area.xMin(), min(left, area.xMax())), (max(right, area.xMin()), area.xMax())]
        odb.dbRow_destroy(row)
        for index, (start, end) in enumerate(pieces):
            first = origin_x + -(-(start - origin_x) // step) * step
            sites = (end - first) // step
            if sites * step >= um(block, shortest_row):
                odb.dbRow_create(block, f"{name}_{index}", site, first, origin_y, orient,
                                 "HORIZONTAL", sites, step)


def place_pins(design, terms, edge, start, pitch):
    """Places pins in a row along one die edge, from start (um) in steps of pitch (um).

    North and south pins go on the vertical pin layer, east and west pins on the
    horizontal one, so that each pin meets a track head-on.
    """
    block = design.getBlock()
    die = block.getDieArea()
    if edge in ("north", "south"):
        layer = os.environ["FLOORPLAN_PIN_LAYER_VERTICAL"]
        size = "0.024 0.192"
    else:
        layer = os.environ["FLOORPLAN_PIN_LAYER_HORIZONTAL"]
        size = "0.192 0.024"
    design.evalTclString("suppress_message PPL 70")
    for index, term in enumerate(terms):
        along = start + index * pitch
        if edge == "north":
            x, y = along, microns(block, die.yMax())
        elif edge == "south":
            x, y = along, microns(block, die.yMin())
        elif edge == "east":
            x, y = microns(block, die.xMax()), along
        else:
            x, y = microns(block, die.xMin()), along
        design.evalTclString(
            f"place_pin -pin_name {{{term.getName()}}} -layer {layer} "
            f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{size}}} "
            f"-force_to_die_boundary -placed_status")
    return start + len(terms) * pitch


def check_all_pins_placed(block):
    loose = [term.getName() for term in block.getBTerms()
             if term.getSigType() not in ("POWER", "GROUND")
             and term.getFirstPinPlacementStatus() == "NONE"]
    if loose:
        raise SystemExit(f"pins without a place: {' '.join(loose[:20])}")


def fan_in_cells(block, registers):
    """Registers plus the gates of their fan-in cones, back to other registers, ports or macros.

    Synthesis renames every gate, so a gate is given to the unit of the registers
    it feeds. A gate that feeds several units goes with whichever asks first.
    """
    members = set(inst.getName() for inst in registers)
    stack = list(registers)
    while stack:
        inst = stack.pop()
        for term in inst.getITerms():
            if not term.isInputSignal() or term.getNet() is None:
                continue
            if term.getNet().getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            for source in term.getNet().getITerms():
                if not source.isOutputSignal():
                    continue
                cell = source.getInst()
                master = cell.getMaster()
                if cell.getName() in members or master.isBlock() or master.isSequential():
                    continue
                members.add(cell.getName())
                stack.append(cell)
    return [block.findInst(name) for name in members]


def cell_area(insts):
    total = 0
    for inst in insts:
        master = inst.getMaster()
        total += master.getWidth() * master.getHeight()
    return total


def guide(block, name, box, insts):
    """Keeps a group of cells inside a box (um) during global placement."""
    region = odb.dbRegion_create(block, name)
    odb.dbBox_create(region, *(um(block, value) for value in box))
    group = odb.dbGroup_create(region, name)
    for inst in insts:
        group.addInst(inst)


def report_utilization(block, target):
    """Cells and macros over the core, and the core height that the target would need."""
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    core = block.getCoreArea()
    width = microns(block, core.dx())
    height = microns(block, core.dy())
    print(f"utilization {100 * area / (width * height):.1f}% of a {width:.2f} x {height:.2f} um core; "
          f"{100 * target:.0f}% needs a core {area / target / width:.2f} um high")
