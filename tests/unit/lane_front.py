"""Compare the stage registers of sod_lane with the reference model, edge by edge."""

import argparse
import subprocess
import sys
from dataclasses import fields
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.cases import CASES, lane_inputs  # noqa: E402
from model.sod_lane_model import DEFAULT_TAPS, LaneConfig, LaneSchedule, run_lane, to_signed  # noqa: E402

RESET_EDGES = 10
SYNC_EDGES = 2
PIN_FIELDS = [field.name for field in fields(LaneConfig)]
PIN_WIDTHS = {"c0": 10, "c1": 10, "c2": 10, "tap_value": 10, "h0_value": 8, "h1_value": 8}


class Replay:
    """Samples of an earlier run, whatever the phase code."""

    def __init__(self, samples):
        self.samples = samples

    def sample(self, symbol, code=0):
        return self.samples[symbol] if 0 <= symbol < len(self.samples) else 0


def adaptation_schedule():
    base = LaneConfig(kp=12, ki=2)
    return LaneSchedule(base, {
        900: {"tap_sel": 5},
        1000: {"tap_load": 1, "tap_index": 5, "tap_value": -20},
        1100: {"tap_load": 1, "tap_index": 1, "tap_value": 50},
        1200: {"level_load": 1, "h0_value": 24, "h1_value": -6},
        1300: {"tap_sel": 1},
        1500: {"ffe_adapt": 0, "tap_sel": 4},
        1600: {"tap_load": 1, "tap_index": 4, "tap_value": 17},
        1650: {"tap_load": 1, "tap_index": 15, "tap_value": 3},
        1900: {"ffe_adapt": 1, "tap_sel": 13},
        2100: {"loop_en": 0, "level_adapt": 0},
        2300: {"loop_en": 1, "level_adapt": 1, "level_mu": 2, "ffe_mu": 5, "kp": 15, "ki": 15},
        2310: {"level_load": 1, "h0_value": 127, "h1_value": -128},
        2600: {"kp": 0, "ki": 9, "llr_shift": 1, "c0": -8, "c1": 120, "c2": 20, "tap_sel": 0},
        3000: {"ffe_mu": 7, "level_mu": 7, "ki": 13, "llr_shift": 6},
        3400: {"ffe_mu": 0, "level_mu": 0, "kp": 8, "ki": 0, "llr_shift": 0, "tap_sel": 2},
    })


def cases(edges):
    workload = lane_inputs(CASES["workload"], 0)[2]
    closed = CASES["closed_loop"]
    closed_schedule = LaneSchedule(closed.lanes[0].config)
    closed_samples = run_lane(lane_inputs(closed, 0)[2], edges, closed_schedule).samples
    return [
        ("workload", DEFAULT_TAPS, workload, LaneSchedule()),
        ("closed_loop", DEFAULT_TAPS, Replay(closed_samples), closed_schedule),
        ("adaptation", DEFAULT_TAPS, workload, adaptation_schedule()),
        ("taps12", 12, workload, adaptation_schedule()),
        ("taps16", 16, workload, adaptation_schedule()),
    ]


def build(taps, out):
    binary = out / f"obj_taps{taps}" / "lane_front_tb"
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               f"-GTAPS={taps}", "--top-module", "lane_front_tb", "-Mdir", str(binary.parent),
               "-o", "lane_front_tb", "-y", str(ROOT / "rtl"), str(ROOT / "rtl/sod_pkg.sv"),
               str(ROOT / "sim/fakeregfile_128x64.v"), str(ROOT / "tests/unit/ICGx1_ASAP7_75t_L.sv"),
               str(ROOT / "tests/unit/lane_front_tb.sv")]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return binary


def pin_values(cfg):
    return [getattr(cfg, name) & ((1 << PIN_WIDTHS.get(name, 16)) - 1) for name in PIN_FIELDS]


def write_stimulus(path, samples, schedule, edges):
    # The lane registers its cfg pins, so the value its logic uses at edge t
    # is on the pins before edge t-1.
    base = pin_values(schedule.at(0))
    with open(path, "w") as stimulus:
        for _ in range(RESET_EDGES):
            stimulus.write(" ".join(map(str, [0, 0] + base)) + "\n")
        for _ in range(SYNC_EDGES):
            stimulus.write(" ".join(map(str, [1, 0] + base)) + "\n")
        for t in range(edges):
            stimulus.write(" ".join(map(str, [1, samples[t] & 63] + pin_values(schedule.at(t + 1)))) + "\n")


def model_rows(trace_path, record, schedule, taps, edges):
    rows = []
    with open(trace_path) as trace:
        lines = [line.split() for line in trace if not line.startswith("#")]
    for t, words in enumerate(lines[:edges]):
        index = {word: position for position, word in enumerate(words) if not word.lstrip("-").isdigit()}

        def value(key, count=1):
            start = index[key] + 1
            return [int(word) for word in words[start:start + count]]

        llr = words[index["llr"] + 1]
        if llr == "-":
            llr_valid, llr_offset, llr_data = 0, None, None
        else:
            offset, b1, b0 = (int(part) for part in llr.split(":"))
            llr_valid, llr_offset, llr_data = 1, offset, ((b1 & 63) << 6) | (b0 & 63)
        windows, _, _, sts_h1, sts_h0 = record.status[t]
        rows.append({
            "y": value("y")[0] & 0xFF,
            "bm": sum(v << (9 * j) for j, v in enumerate(value("bm", 16))),
            "alpha": sum(v << (12 * s) for s, v in enumerate(value("alpha", 4))),
            "dec": value("dec")[0],
            "e": value("e")[0] & 0x1FFF,
            "slc": value("slc")[0] & 3,
            "P": value("P")[0] & 0x3FFFFF,
            "I": value("I")[0] & 0xFFFFFF,
            "F": value("F")[0] & 0x1FFFFF,
            "code": value("code")[0],
            "strobe": value("strobe")[0],
            "h0": value("h0")[0] & 0xFF,
            "h1": value("h1")[0] & 0xFF,
            "c": sum((v & 0x3FF) << (10 * i) for i, v in enumerate(value("c", taps - 3))),
            "llr_valid": llr_valid,
            "llr_offset": llr_offset,
            "llr_data": llr_data,
            "sts_tap": record.taps[t][schedule.at(t).tap_sel] & 0x3FF,
            "sts_h": ((sts_h1 & 0xFF) << 8) | (sts_h0 & 0xFF),
            "sts_windows": windows,
        })
    return rows


RTL_FIELDS = ["y", "bm", "alpha", "dec", "e", "slc", "P", "I", "F", "code", "strobe", "h0", "h1", "c",
              "llr_valid", "llr_offset", "llr_data", "sts_tap", "sts_h", "sts_windows"]


def run_case(name, taps, channel, schedule, edges, binary, out):
    trace_path = out / f"{name}.model.txt"
    with open(trace_path, "w") as trace:
        record = run_lane(channel, edges, schedule, taps=taps, trace=trace)
    stimulus_path = out / f"{name}.stimulus.txt"
    rtl_path = out / f"{name}.rtl.txt"
    write_stimulus(stimulus_path, record.samples, schedule, edges)
    run = subprocess.run([str(binary), f"+stimulus={stimulus_path}", f"+trace={rtl_path}"],
                         capture_output=True, text=True)
    if run.returncode != 0:
        print(f"{name}: the testbench stopped with exit code {run.returncode}")
        for line in (run.stdout + run.stderr).strip().splitlines()[-5:]:
            print(f"  {line}")
        return False
    with open(rtl_path) as rtl_file:
        rtl_lines = [line.split() for line in rtl_file][RESET_EDGES + SYNC_EDGES:]
    if len(rtl_lines) != edges:
        print(f"{name}: the testbench wrote {len(rtl_lines)} edges of {edges}")
        return False
    mismatches = {}
    for t, (words, expected) in enumerate(zip(rtl_lines, model_rows(trace_path, record, schedule, taps, edges))):
        for key, word in zip(RTL_FIELDS, words):
            if expected[key] is None or int(word, 16) == expected[key]:
                continue
            if key not in mismatches:
                mismatches[key] = (t, word, expected[key])
    llr_count = sum(1 for words in rtl_lines if words[RTL_FIELDS.index("llr_valid")] == "1")
    summary = f"{name} (TAPS {taps}): {edges} edges, {llr_count} LLR pairs"
    if not mismatches:
        print(f"{summary}, every field matches; h0 {to_signed(record.status[-1][4], 8)} "
              f"h1 {to_signed(record.status[-1][3], 8)} pi_code {record.code[-1] & 0xFF}")
        return True
    print(f"{summary}, mismatches:")
    for key, (t, word, expected) in sorted(mismatches.items(), key=lambda item: item[1][0]):
        print(f"  {key}: first at edge {t}, rtl {word}, model {expected:x}")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edges", type=int, default=4000)
    parser.add_argument("--build", type=Path, default=ROOT / "build/tests/unit/lane_front")
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)

    binaries = {}
    passed = failed = 0
    for name, taps, channel, schedule in cases(args.edges):
        if taps not in binaries:
            binaries[taps] = build(taps, args.build)
        if run_case(name, taps, channel, schedule, args.edges, binaries[taps], args.build):
            passed += 1
        else:
            failed += 1
    print(f"lane_front: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
