"""Four-state reset simulation in Icarus: every register starts at X, and no control output may be unknown after reset."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_shift_cells import LIB_DIR, CheckError, clock_gate_model, read_liberty

HARNESS_DIR = "tests/four_state"
SRAM_MODEL = "sim/fakeregfile_128x64.v"
KIT_CELL = re.compile(r"\b(\w+_ASAP7_75t_(?:L|SL|R))\b")
# Icarus reads these processes as sensitive to the whole vector, which only costs time.
HARMLESS = re.compile(r"sorry: constant selects in always_\* processes are not fully supported")

# Outputs that must be 0 or 1 in every cycle after their domain's reset, and
# data outputs that must be known whenever their valid is high
LEVELS = {
    "sod_lane": {
        "design": "designs/sod_lane.json",
        "top": "sod_lane_four_state",
        "control": ["pi_strobe", "llr_valid"],
        "defined": ["pi_code", "sts_tap", "sts_h0", "sts_h1", "sts_pi_code", "sts_integ", "sts_windows",
                    "scan_out"],
        "while_valid": ["llr_data while llr_valid", "llr_offset while llr_valid"],
    },
    "sod_quad": {
        "design": "design.json",
        "top": "sod_quad_four_state",
        "control": [f"lane{n}_pi_strobe" for n in range(4)]
        + ["llr_tvalid", "llr_tlast", "csr_awready", "csr_wready", "csr_arready", "csr_bvalid", "csr_rvalid",
           "csr_bresp", "csr_rresp"],
        "defined": [f"lane{n}_pi_code" for n in range(4)] + ["llr_tdata[63:60]", "scan_out"],
        "while_valid": ["llr_tdata while llr_tvalid", "llr_tid while llr_tvalid", "csr_rdata while csr_rvalid"],
    },
}


def run(command, log, timeout, what):
    started = time.time()
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} did not finish in {timeout} s, see {log}")
    with open(log) as file:
        text = file.read()
    if result.returncode != 0:
        raise CheckError(f"{what} failed with exit code {result.returncode}, see {log}")
    return text, time.time() - started


def cell_models(files, path):
    """Models of the kit cells that the RTL instantiates, which are clock gates alone."""
    names = set()
    for source in files:
        with open(source) as file:
            names |= set(KIT_CELL.findall(file.read()))
    cells = {}
    for flavour in ("LVT", "SLVT", "RVT"):
        matches = sorted(name for name in os.listdir(LIB_DIR) if re.fullmatch(rf"asap7sc7p5t_SEQ_{flavour}_TT_nldm_\d+\.lib", name))
        if not matches:
            raise CheckError(f"no SEQ {flavour} TT Liberty under {LIB_DIR}")
        cells.update(read_liberty(os.path.join(LIB_DIR, matches[0])))
    with open(path, "w") as file:
        for name in sorted(names):
            if name not in cells or not cells[name].clock_gate:
                raise CheckError(f"the RTL instantiates {name}, which has no model here")
            file.write(clock_gate_model(cells[name]))
    return sorted(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--design", help="design file whose RTL list is simulated, such as an ECO's patched copy "
                        "(default the level's own)")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file RTL")
    parser.add_argument("--out", help="work folder (default build/four_state/LEVEL)")
    args = parser.parse_args()

    started = time.time()
    settings = LEVELS[args.level]
    out = args.out or os.path.join("build", "four_state", args.level)
    os.makedirs(out, exist_ok=True)

    # Sources: the level's RTL as the design file lists it
    design = args.design or settings["design"]
    try:
        with open(design) as file:
            files = json.load(file)["files"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read the file list of {design}: {error}")
    if args.design:
        print(f"four_state: the RTL of {design}, {len(files)} files")
    replacements = dict(item.split("=", 1) for item in args.replace)
    for original in replacements:
        if original not in files:
            raise CheckError(f"{original} is not among the RTL files of {args.level}")
    files = [replacements.get(name, name) for name in files]
    harness = os.path.join(HARNESS_DIR, f"{settings['top']}.sv")
    for source in files + [harness, SRAM_MODEL]:
        if not os.path.isfile(source):
            raise CheckError(f"no source {source}")
    models = os.path.join(out, "cells.v")
    cell_models(files, models)

    # Compile
    compiled = os.path.join(out, f"{settings['top']}.vvp")
    if os.path.exists(compiled):
        os.remove(compiled)
    text, seconds = run(["iverilog", "-g2012", "-gsupported-assertions", "-Wall", "-Wno-timescale",
                         "-I", HARNESS_DIR, "-o", compiled, "-s", settings["top"]] + files
                        + [SRAM_MODEL, models, harness], os.path.join(out, "iverilog.log"), 600, "iverilog")
    problems = []
    harmless = 0
    for line in text.splitlines():
        if HARMLESS.search(line):
            harmless += 1
        elif line.strip():
            problems.append(f"iverilog: {line.strip()}")
    print(f"four_state: compiled the RTL of {args.level} in Icarus ({seconds:.0f} s, {harmless} notes on "
          f"whole-vector sensitivity)")

    # Simulate
    text, seconds = run(["vvp", "-n", compiled], os.path.join(out, "vvp.log"), 1200, "vvp")
    checked = {}
    verdict = None
    for line in text.splitlines():
        match = re.fullmatch(r"four_state: checked (.+) (\d+) unknown of (\d+)", line.strip())
        if match:
            checked[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif line.startswith("FOUR_STATE "):
            verdict = line.split()[1]
        elif line.startswith("four_state:"):
            print(line)
            if "no response" in line:
                problems.append(line[len("four_state: "):])
    print(f"four_state: simulated ({seconds:.0f} s)")
    if verdict is None:
        raise CheckError(f"the harness gave no verdict, see {os.path.join(out, 'vvp.log')}")

    # Every listed output, and nothing else, was sampled and known.
    listed = settings["control"] + settings["defined"] + settings["while_valid"]
    for name in listed:
        if name not in checked:
            problems.append(f"{name} was never sampled")
            continue
        unknown, samples = checked[name]
        if samples == 0:
            problems.append(f"{name} was never sampled")
        elif unknown:
            problems.append(f"{name} is unknown in {unknown} of {samples} samples after reset")
    for name in sorted(set(checked) - set(listed)):
        problems.append(f"the harness checks {name}, which the script does not list")
    if verdict != "PASS" and not problems:
        problems.append(f"the harness says {verdict}")

    for name in listed:
        if name in checked:
            print(f"  {name}: {checked[name][0]} unknown of {checked[name][1]} samples")
    for problem in problems:
        print(f"four_state: FAIL {problem}")
    result = "FAIL" if problems else "PASS"
    print(f"four_state: {result} {args.level} RTL: {len(listed)} outputs, {len(problems)} problems, "
          f"{time.time() - started:.0f} s")
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"four_state: FAIL cannot run: {error}")
        sys.exit(2)
