"""Run one lane of a bench case through the lane model and write its trace."""

import argparse
import sys
from pathlib import Path

from .cases import CASES, run_case_lane
from .sod_lane_model import DEFAULT_TAPS, to_signed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", choices=sorted(CASES), default="workload")
    parser.add_argument("--lane", type=int, default=0)
    parser.add_argument("--edges", type=int, help="edges to run (default: the whole case)")
    parser.add_argument("--taps", type=int, default=DEFAULT_TAPS)
    parser.add_argument("--trace", type=Path, help="trace file, '-' for standard output")
    args = parser.parse_args()

    case = CASES[args.case]
    if not 0 <= args.lane < len(case.lanes):
        parser.error(f"case {case.name} has {len(case.lanes)} lane(s)")
    if args.trace is None:
        _, _, record = run_case_lane(case, args.lane, taps=args.taps, edges=args.edges)
    elif str(args.trace) == "-":
        _, _, record = run_case_lane(case, args.lane, taps=args.taps, edges=args.edges, trace=sys.stdout)
    else:
        args.trace.parent.mkdir(parents=True, exist_ok=True)
        with open(args.trace, "w") as trace:
            _, _, record = run_case_lane(case, args.lane, taps=args.taps, edges=args.edges, trace=trace)

    windows, integ, code, h1, h0 = record.status[-1]
    print(f"{case.name} lane {args.lane}: {len(record.code)} edges, {len(record.llr)} windows with LLRs, "
          f"h0 {to_signed(h0, 8)} h1 {to_signed(h1, 8)} pi_code {code}", file=sys.stderr)


if __name__ == "__main__":
    main()
