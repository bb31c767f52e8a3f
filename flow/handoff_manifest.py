"""Manifest of the hand-off set"""
import argparse
import hashlib
import os
import re
import subprocess
import sys
import tomllib

VIEWS = [
    (r"\.gds$", "layout, with each cell's own GDS merged in"),
    (r"\.lef$", "abstract, pins and obstructions"),
    (r"_slow\.lib$", "timing model at SS"),
    (r"_typical\.lib$", "timing model at TT"),
    (r"_fast\.lib$", "timing model at FF"),
    (r"_physical\.v$", "netlist of every placed cell, with supply pins"),
    (r"\.v$", "netlist without fill, tap and decap cells"),
    (r"\.spef$", "parasitics, one extraction for every corner"),
    (r"_func\.sdc$", "constraints, functional mode, port delays at SS"),
    (r"_shift\.sdc$", "constraints, scan shift mode, port delays at SS"),
]

# Levels built as an ECO on the routed layout of the level whose cell they keep
ECO_LEVELS = {"sod_quad_eco": "release 1.1's link-quality alarm"}


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.rstrip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def view(name):
    for pattern, text in VIEWS:
        if re.search(pattern, name):
            return text
    sys.exit(f"handoff_manifest: no view is known for {name}")


def references(build, level, cell, mode):
    """{clock: {corner: (early, late)}} from the SDC sessions' reference files."""
    found = {}
    for corner in ("slow", "typical", "fast"):
        path = os.path.join(build, level, f"{cell}_{mode}_{corner}.reference")
        with open(path) as file:
            for line in file:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"handoff_manifest: can't read the line '{line.strip()}' of {path}")
                clock, _, early, late = fields
                found.setdefault(clock, {})[corner] = (float(early), float(late))
    return found


def table(header, rows, indent=""):
    lines = [f"{indent}.. list-table::", f"{indent}   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"{indent}   * - {row[0]}")
        lines.extend(f"{indent}     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("manifest")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    root = os.path.dirname(args.manifest)

    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain").splitlines()
    if changes:
        listed = ", ".join(line[3:] for line in changes[:8]) + (", ..." if len(changes) > 8 else "")
        tree = f"The working tree differed from that commit in {len(changes)} files ({listed})."
    else:
        tree = "The working tree was clean."

    with open(args.limits, "rb") as file:
        power = tomllib.load(file)["power"]["macro_mw"]["fakeregfile_128x64"]

    # Each level's folder holds the files of one cell, named after it.
    levels = list(dict.fromkeys(name.split("/")[0] for name in args.files))
    cell_of = {}
    for name in args.files:
        level, file_name = name.split("/")
        if file_name.endswith(".lef"):
            cell_of[level] = file_name[:-len(".lef")]
    for level in levels:
        if level not in cell_of:
            sys.exit(f"handoff_manifest: the set gives {level} no LEF")
    named = [f"``{level}``" for level in levels]
    level_names = named[0] if len(named) == 1 else f"{', '.join(named[:-1])} and {named[-1]}"
    lines = [
        "Bzura-SOD hand-off set",
        "======================",
        "",
        f"This set holds the views of {level_names} for chip",
        f"integration, from run {args.run} at commit {commit}. {tree}",
        "``make handoff`` wrote it from each level's routed database (``flow/handoff.mk``) and this",
        "manifest with ``flow/handoff_manifest.py``. Do not edit it.",
        "",
    ]
    for level in levels:
        if level in ECO_LEVELS:
            cell = cell_of[level]
            lines += [
                f"``{level}`` is ``{cell}`` with {ECO_LEVELS[level]} added as an ECO on the routed",
                f"``{cell}`` of this set, with the same ports, pins and outline. Its files take the name of",
                f"the cell that they hold, ``{cell}``, so that the folder can stand in for ``{cell}/``",
                "without a rename.",
                "",
            ]
    lines += [
        "Files",
        "-----",
        "",
    ]
    rows = []
    for name in args.files:
        path = os.path.join(root, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"handoff_manifest: {path} is missing or empty")
        rows.append([f"``{name}``", view(name), f"``{sha256(path)}``"])
    lines += table(["file", "view", "sha256"], rows)

    lines += [
        "",
        "What the views rest on",
        "----------------------",
        "",
        "The SRAMs (``fakeregfile_128x64``, the window SRAM of each lane and the four LLR buffer",
        "SRAMs of the quad) have a typical-only Liberty view. Every corner times them with it and",
        "a 10% derate (0.90 early, 1.10 late) in place of the 5% of the other cells, so each",
        "timing figure of a path through an SRAM, in the Liberty views and under these",
        "constraints, is an estimate.",
        "",
        f"The power and static IR drop that sign-off measured at each level add {power:g} mW, an",
        "estimate from the limits files, to each SRAM's typical-only Liberty power. The quad's drop",
        "is fed from the chip's bumps, 50 um apart for each rail with 16 um pads, at points on the",
        "M9 stripes under each pad; the partition's is fed at its own M6 supply pins.",
        "",
        "Each Liberty view was written in a session with its corner alone and without the",
        "constraints' port driver, which ``write_timing_model`` would add to every arc. Every",
        "input pin of a view carries a 320 ps max_transition and every output pin a max_capacitance",
        "at the largest load of the view's tables. The SPEF is the flow's own extraction, which",
        "serves every corner because the kit has one set of RC rules.",
        "",
        "Port delays",
        "-----------",
        "",
        "The project's constraints count each port budget from the clock's arrival at the register",
        "nearest its mean register arrival, which differs by corner. The SDC files here state the",
        "port delays as figures at SS, where setup is signed off and the budgets bind: the",
        "reference register's late arrival is added to every ``-max`` input delay and taken off",
        "every ``-max`` output delay, and its early arrival likewise for ``-min``. Under them the",
        "check of this set reads every port's slack at SS within 0.01 ps of the project's",
        "constraints. For hold at FF, or any other corner, add that corner's arrival less the SS",
        "one to each input delay of the clock and take it off each output delay. The arrivals",
        "(ps, early / late) are:",
        "",
    ]
    rows = []
    for level in levels:
        for mode in ("func", "shift"):
            for clock, corners in sorted(references(args.build, level, cell_of[level], mode).items()):
                cells = [f"{corners[corner][0]:.2f} / {corners[corner][1]:.2f}" for corner in ("slow", "typical", "fast")]
                rows.append([f"``{level}``", mode, f"``{clock}``", *cells])
    lines += table(["level", "mode", "clock", "SS", "TT", "FF"], rows)

    with open(args.manifest + ".new", "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(args.manifest + ".new", args.manifest)
    print(f"handoff_manifest: {len(args.files)} files, run {args.run}, commit {commit[:7]}"
          + (", tree not clean" if changes else ""))


if __name__ == "__main__":
    main()
