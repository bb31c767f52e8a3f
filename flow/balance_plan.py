#!/usr/bin/env python3
"""Plans pads and sizes that bring each strip register within reach of its partition's mean, at every corner."""
import argparse
import itertools
import sys


def read_table(path):
    table = {"pad": None, "master": {}, "target": {}, "root": {}, "branch": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "pad" and len(fields) == 2:
                table["pad"] = float(fields[1])
            elif kind == "master" and len(fields) == 3:
                table["master"][fields[1]] = fields[2]
            elif kind == "target" and len(fields) == 5:
                clock, inst, master, value = fields[1:]
                table["target"].setdefault(clock, {"inst": inst, "by_master": {}})["by_master"][master] = float(value)
            elif kind == "root" and len(fields) == 5:
                clock, inst, master, value = fields[1:]
                table["root"].setdefault(clock, {"inst": inst, "by_master": {}})["by_master"][master] = float(value)
            elif kind == "branch" and len(fields) == 8:
                clock, branch, pin, master, count, low, high = fields[1:]
                entry = table["branch"].setdefault(clock, {}).setdefault(branch, {"pin": pin, "by_master": {}})
                entry["by_master"][master] = (float(low), float(high))
            else:
                sys.exit(f"balance_plan.py: {path}:{number}: unparsed line: {line.rstrip()}")
    if table["pad"] is None:
        sys.exit(f"balance_plan.py: {path} has no pad delay")
    return table


parser = argparse.ArgumentParser()
parser.add_argument("--aim", type=float, required=True, help="deviation (ps) below which a branch is left alone")
parser.add_argument("--limit", type=float, required=True, help="deviation (ps) that the plan must meet")
parser.add_argument("--pads", type=int, required=True, help="most pads on one branch or root")
parser.add_argument("--partition-masters", nargs="+", required=True,
                    help="sizes that the partition's root buffer may take")
parser.add_argument("--partition-gain", type=float, required=True,
                    help="gain (ps) for which the partition's root changes size")
parser.add_argument("--plan", required=True)
parser.add_argument("tables", nargs="+", help="CORNER=TABLE")
arguments = parser.parse_args()

tables = {}
for item in arguments.tables:
    corner, path = item.split("=", 1)
    tables[corner] = read_table(path)
corners = list(tables)
first = tables[corners[0]]
for corner in corners[1:]:
    if tables[corner]["master"] != first["master"] or tables[corner]["branch"].keys() != first["branch"].keys():
        sys.exit(f"balance_plan.py: the {corner} table holds other cells than the {corners[0]} table")
pad = {corner: tables[corner]["pad"] for corner in corners}
current = first["master"]


def deviation(low_high, shift, target):
    """Largest distance of a branch's registers from the target at every corner."""
    return max(max(abs(low_high[corner][0] + shift[corner] - target[corner]),
                   abs(low_high[corner][1] + shift[corner] - target[corner])) for corner in corners)


def best_option(branch, clock, shift, target):
    """The branch's cheapest pads and size within the aim, else its smallest deviation."""
    options = []
    for master in first["branch"][clock][branch]["by_master"]:
        low_high = {corner: tables[corner]["branch"][clock][branch]["by_master"][master] for corner in corners}
        for count in range(arguments.pads + 1):
            moved = {corner: shift[corner] + count * pad[corner] for corner in corners}
            value = deviation(low_high, moved, target)
            edits = count + (master != current[branch])
            options.append((max(value, arguments.aim), edits, value, master, count))
    return min(options)


plan = []
report = []
failed = []
for clock in sorted(first["branch"]):
    root = first["target"][clock]["inst"]
    strip_root = first["root"][clock]["inst"]
    branches = sorted(first["branch"][clock])
    before_target = {corner: tables[corner]["target"][clock]["by_master"][current[root]] for corner in corners}
    before = max(deviation({corner: tables[corner]["branch"][clock][branch]["by_master"][current[branch]]
                            for corner in corners}, {corner: 0.0 for corner in corners}, before_target)
                 for branch in branches)

    # The partition's root at its allowed sizes, the strip's root at every size and with pads
    candidates = []
    for root_master, strip_master in itertools.product(arguments.partition_masters,
                                                       first["root"][clock]["by_master"]):
        for strip_pads in range(arguments.pads + 1):
            target = {corner: tables[corner]["target"][clock]["by_master"][root_master]
                      for corner in corners}
            shift = {corner: tables[corner]["root"][clock]["by_master"][strip_master]
                     - tables[corner]["root"][clock]["by_master"][current[strip_root]]
                     + strip_pads * pad[corner] for corner in corners}
            choices = {branch: best_option(branch, clock, shift, target) for branch in branches}
            worst = max(choice[0] for choice in choices.values())
            edits = (strip_pads + (root_master != current[root])
                     + (strip_master != current[strip_root]) + sum(choice[1] for choice in choices.values()))
            shift_partition = abs(target[corners[0]] - before_target[corners[0]])
            candidates.append((round(worst, 2), shift_partition, edits, root_master, strip_master, strip_pads,
                               choices, max(choice[2] for choice in choices.values())))

    # A later partition widens the lane clock's skew across the hierarchy, so its
    # root keeps its size unless another size gains over BALANCE_PARTITION_GAIN.
    floor = min(candidate[0] for candidate in candidates)
    best = min((candidate for candidate in candidates if candidate[0] <= floor + arguments.partition_gain),
               key=lambda candidate: candidate[1:3] + (candidate[0],))
    _, _, _, root_master, strip_master, strip_pads, choices, predicted = best

    if root_master != current[root]:
        plan.append(f"swap\t{root}\t{root_master}")
    if strip_master != current[strip_root]:
        plan.append(f"swap\t{strip_root}\t{strip_master}")
    if strip_pads:
        plan.append(f"pad\t{strip_root}/A\t{strip_pads}")
    padded = resized = 0
    for branch in branches:
        _, _, _, master, count = choices[branch]
        if master != current[branch]:
            plan.append(f"swap\t{branch}\t{master}")
            resized += 1
        if count:
            plan.append(f"pad\t{first['branch'][clock][branch]['pin']}\t{count}")
            padded += 1
    line = (f"{clock}: {len(branches)} branches, worst {before:.1f} ps before, {predicted:.1f} ps planned; "
            f"partition root {root_master}, strip root {strip_master} with "
            f"{strip_pads} pads, {padded} branches padded, {resized} resized")
    report.append(line)
    if predicted > arguments.limit:
        failed.append(clock)

with open(arguments.plan, "w") as handle:
    for line in report:
        handle.write(f"# {line}\n")
    for line in plan:
        handle.write(line + "\n")
for line in report:
    print(f"balance_plan.py: {line}")
if failed:
    print(f"balance_plan.py: the best plan stays over {arguments.limit} ps for {' '.join(failed)}")
