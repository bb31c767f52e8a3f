"""Vt mix, hold-buffer area, utilization and channel widths of one level's database."""

import argparse
import os
import re
import sys

import odb


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Limits
SLVT_MAX_PCT = 28.0
HOLD_BUFFER_LIMIT_PCT = 8.0
STARTING_UTILIZATION_PCT = {"sod_lane": 54.0}
STARTING_UTILIZATION_TOLERANCE_PCT = 1.0
CHANNEL_MAX_UM = 12.0

PARTITION_MASTER = "sod_lane"
SLVT_SUFFIX = "_SL"

# repair_timing -hold names each buffer it inserts holdN (and its net netN), so an
# ECO that adds hold buffers by hand must name them the same way to be counted.
HOLD_NAME = re.compile(r"(^|[./])hold\d+$")

PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL")


class Unmeasurable(Exception):
    pass


def open_block(path, level):
    if not os.path.isfile(path):
        raise Unmeasurable(f"there is no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise Unmeasurable(f"{path} holds no design")
    if block.getName() != level:
        raise Unmeasurable(f"{path} holds {block.getName()}, not {level}")
    return db, block


def area_um2(block, master):
    scale = block.getDbUnitsPerMicron()
    return master.getWidth() / scale * master.getHeight() / scale


def is_physical(master):
    return master.getType() in PHYSICAL_ONLY


def core_area_um2(block):
    core = block.getCoreArea()
    scale = block.getDbUnitsPerMicron()
    area = core.dx() / scale * core.dy() / scale
    if area <= 0:
        raise Unmeasurable("the database has no core area")
    return area


def utilization(block):
    """Standard cells and macros over the core, in percent; and the same for the top's own logic,
    with the partitions taken out of both."""
    cells = 0.0
    partitions = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_physical(master):
            continue
        if master.getName() == PARTITION_MASTER:
            partitions += area_um2(block, master)
        else:
            cells += area_um2(block, master)
    core = core_area_um2(block)
    if cells == 0:
        raise Unmeasurable("the database has no cells")
    whole = 100.0 * (cells + partitions) / core
    own = 100.0 * cells / (core - partitions) if partitions else whole
    return whole, own


def cell_mix(block):
    counts = {"cells": 0, "slvt": 0, "hold": 0}
    areas = {"cells": 0.0, "hold": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_physical(master):
            continue
        area = area_um2(block, master)
        counts["cells"] += 1
        areas["cells"] += area
        if master.getName().endswith(SLVT_SUFFIX):
            counts["slvt"] += 1
        if HOLD_NAME.search(inst.getName()):
            counts["hold"] += 1
            areas["hold"] += area
    if counts["cells"] == 0:
        raise Unmeasurable("the database has no standard cells")
    return counts, areas


def channels(block):
    """Widths of the channels beside the row of partitions: to the core's west, south and east
    edges and between neighbours, in um, west to east."""
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION_MASTER),
                        key=lambda inst: inst.getBBox().xMin())
    if not partitions:
        raise Unmeasurable(f"the quad has no {PARTITION_MASTER} partition")
    for inst in partitions:
        if not inst.isPlaced():
            raise Unmeasurable(f"{inst.getName()} is not placed")
    first, last = partitions[0], partitions[-1]
    found = [(f"west_{first.getName()}", f"from the west core edge to {first.getName()}",
              first.getBBox().xMin() - core.xMin())]
    for west, east in zip(partitions, partitions[1:]):
        found.append((f"{west.getName()}_{east.getName()}", f"from {west.getName()} to {east.getName()}",
                      east.getBBox().xMin() - west.getBBox().xMax()))
    found.append((f"{last.getName()}_east", f"from {last.getName()} to the east core edge",
                  core.xMax() - last.getBBox().xMax()))
    for inst in partitions:
        found.append((f"south_{inst.getName()}", f"from the south core edge to {inst.getName()}",
                      inst.getBBox().yMin() - core.yMin()))
    return [(key, text, width / scale) for key, text, width in found]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["sod_lane", "sod_quad"])
    parser.add_argument("odb", help="the level's final database")
    parser.add_argument("--floorplan", help="the database the level started from (default build/LEVEL/2_floorplan.odb)")
    parser.add_argument("--figures", help="figures file (default build/measure/LEVEL/cells.txt)")
    args = parser.parse_args()
    floorplan = args.floorplan or os.path.join(ROOT, "build", args.level, "2_floorplan.odb")
    figures_path = args.figures or os.path.join(ROOT, "build", "measure", args.level, "cells.txt")

    if os.path.exists(figures_path):
        os.remove(figures_path)
    figures = {}
    failures = []
    try:
        # Each database stays referenced while we read its block.
        final_db, block = open_block(args.odb, args.level)
        counts, areas = cell_mix(block)
        slvt = 100.0 * counts["slvt"] / counts["cells"]
        hold = 100.0 * areas["hold"] / areas["cells"]
        final, final_own = utilization(block)

        start_db, start_block = open_block(floorplan, args.level)
        start, start_own = utilization(start_block)

        figures["instances"] = counts["cells"]
        figures["slvt_instances"] = counts["slvt"]
        figures["slvt_pct"] = f"{slvt:.2f}"
        figures["cell_area_um2"] = f"{areas['cells']:.1f}"
        figures["hold_buffers"] = counts["hold"]
        figures["hold_buffer_area_um2"] = f"{areas['hold']:.1f}"
        figures["hold_buffer_pct"] = f"{hold:.2f}"
        figures["starting_utilization_pct"] = f"{start:.2f}"
        figures["final_utilization_pct"] = f"{final:.2f}"
        print(f"measure_cells: {args.level} {args.odb}")
        print(f"measure_cells: SLVT {counts['slvt']} of {counts['cells']} instances, {slvt:.2f}% "
              f"(at most {SLVT_MAX_PCT:.0f}%)")
        print(f"measure_cells: hold buffers {counts['hold']}, {areas['hold']:.1f} of {areas['cells']:.1f} um2 "
              f"of standard cells, {hold:.2f}% (under {HOLD_BUFFER_LIMIT_PCT:.0f}%)")
        print(f"measure_cells: utilization {start:.2f}% at the start ({floorplan}), {final:.2f}% at the end")
        if slvt > SLVT_MAX_PCT:
            failures.append(f"SLVT share {slvt:.2f}% of instances, at most {SLVT_MAX_PCT:.0f}%")
        if hold >= HOLD_BUFFER_LIMIT_PCT:
            failures.append(f"hold buffers {hold:.2f}% of standard-cell area, under {HOLD_BUFFER_LIMIT_PCT:.0f}%")
        target = STARTING_UTILIZATION_PCT.get(args.level)
        if target is not None and abs(start - target) > STARTING_UTILIZATION_TOLERANCE_PCT:
            failures.append(f"starting utilization {start:.2f}%, planned {target:.0f}% "
                            f"+- {STARTING_UTILIZATION_TOLERANCE_PCT:.0f}")

        if args.level == "sod_quad":
            figures["starting_top_utilization_pct"] = f"{start_own:.2f}"
            figures["final_top_utilization_pct"] = f"{final_own:.2f}"
            print(f"measure_cells: the top's own logic beside the partitions {start_own:.2f}% at the start, "
                  f"{final_own:.2f}% at the end")
            widths = channels(block)
            for key, text, width in widths:
                figures[f"channel_{key}_um"] = f"{width:.2f}"
                print(f"measure_cells: channel {text} {width:.2f} um")
                if width < 0:
                    failures.append(f"channel {text} overlaps by {-width:.2f} um")
                elif width > CHANNEL_MAX_UM:
                    failures.append(f"channel {text} {width:.2f} um wide, at most {CHANNEL_MAX_UM:.0f} um")
            figures["channel_max_um"] = f"{max(width for _, _, width in widths):.2f}"
    except Exception as error:
        print(f"measure_cells: FAIL can't measure: {error}")
        sys.exit(2)

    os.makedirs(os.path.dirname(os.path.abspath(figures_path)), exist_ok=True)
    with open(figures_path, "w") as handle:
        for key, value in figures.items():
            handle.write(f"{key} {value}\n")
    print(f"measure_cells: figures in {figures_path}")

    for failure in failures:
        print(f"measure_cells: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"measure_cells: PASS {args.level} {args.odb}")


if __name__ == "__main__":
    main()
