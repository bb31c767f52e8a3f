"""Long model runs for review rows R1 (bounded gain) and R2 (loop rest point)."""

import argparse
import statistics
import time

from .cases import CLOSED_LOOP_KP, NOISE_SIGMA, SETTLED_PHASE
from .channel import FIRST_TAP, PHASES, Channel, pulse_table, random_noise, random_symbols, row_phase
from .fast_model import run_front_end
from .sod_lane_model import LaneConfig, LaneModel, to_signed

TABLE = pulse_table()


def make_channel(symbols, offset, closed_loop, seed):
    return Channel(random_symbols(symbols, seed), random_noise(symbols, NOISE_SIGMA, seed + 1), offset,
                   closed_loop=closed_loop, table=TABLE)


def confirm_fast_model(channel, cfg, edges):
    """The reduced model must equal the lane model on the start of the run."""
    full = []
    model = LaneModel()
    for t in range(edges):
        model.step(channel.sample(t, full[t - 2][0] if t >= 2 else 0), cfg)
        full.append((model.pi_code, model.h0_reg, model.h1_reg, list(model.coef), model.loop_i, model.loop_f,
                     [model.coefficient(i, cfg) for i in range(3)]))
    fast = []
    run_front_end(channel, edges, cfg, observe=lambda t, s: fast.append(
        (s["code"], s["H0"], s["H1"], s["coef"], s["I"], s["F"], [cfg.c0, cfg.c1, cfg.c2])))
    mismatches = sum(1 for a, b in zip(full, fast) if a != b)
    held = {tuple(entry[6]) for entry in full}
    print(f"lane model against reduced model, {edges} edges: {mismatches} mismatching edges; "
          f"held taps seen {sorted(held)}")
    if mismatches:
        raise SystemExit("reduced model differs from the lane model")


def run_r1(args):
    cfg = LaneConfig()
    channel = make_channel(args.symbols, SETTLED_PHASE, False, 11)
    confirm_fast_model(make_channel(20000, SETTLED_PHASE, False, 11), cfg, 20000)

    block = args.symbols // 8
    rows = []
    current = {"h0": [], "h1": [], "taps": []}

    def observe(t, state):
        current["h0"].append(state["h0"])
        current["h1"].append(state["h1"])
        current["taps"].append([c >> 8 for c in state["coef"][3:]])
        if (t + 1) % block == 0:
            taps = list(zip(*current["taps"]))
            rows.append((t + 1, min(current["h0"]), max(current["h0"]), min(current["h1"]), max(current["h1"]),
                         [(min(tap), max(tap)) for tap in taps[:3]]))
            for values in current.values():
                values.clear()

    start = time.time()
    run_front_end(channel, args.symbols, cfg, observe=observe)
    print(f"R1: {args.symbols} symbols, default configuration, open loop at row {SETTLED_PHASE}, "
          f"noise {NOISE_SIGMA}/256 ADC step, {time.time() - start:.0f} s")
    print("  up to edge   h0 min..max   h1 min..max   taps 3, 4, 5 min..max")
    for end, h0_low, h0_high, h1_low, h1_high, taps in rows:
        tap_text = ", ".join(f"{low}..{high}" for low, high in taps)
        print(f"  {end:>10}   {h0_low:>4}..{h0_high:<4}   {h1_low:>4}..{h1_high:<4}   {tap_text}")


def run_r2(args):
    cfg = LaneConfig(kp=args.kp)
    confirm_fast_model(make_channel(20000, SETTLED_PHASE + 60, True, 21), cfg, 20000)
    print(f"R2: {args.symbols} symbols per start, closed loop, KP {args.kp}, KI {cfg.ki}; "
          f"pre-cursor zero near row {SETTLED_PHASE}")
    print("  start offset   settled code mean, std   row   pre-cursor / main   h0   h1   4 x P[row][1] / 256")
    for start in (60, -60):
        offset = (SETTLED_PHASE + start) % PHASES
        channel = make_channel(args.symbols, offset, True, 21)
        codes = []
        last = {}

        def observe(t, state):
            if t >= args.symbols // 2:
                codes.append(to_signed(state["code"], 8))
            last.update(state)

        run_front_end(channel, args.symbols, cfg, observe=observe)
        mean = statistics.fmean(codes)
        row = round(mean + offset) % PHASES
        taps = TABLE[row]
        precursor = taps[-1 - FIRST_TAP] / taps[-FIRST_TAP]
        print(f"  {start:>+12}   {mean:>+10.1f}, {statistics.pstdev(codes):.1f}"
              f"   {row:>4} ({row_phase(row) * PHASES:+.0f}/256 UI)   {precursor:+.3f}"
              f"   {last['h0']:>3}  {last['h1']:>3}   {4 * taps[1 - FIRST_TAP] / 256:.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", choices=("r1", "r2"))
    parser.add_argument("--symbols", type=int)
    parser.add_argument("--kp", type=int, default=CLOSED_LOOP_KP)
    args = parser.parse_args()
    if args.run == "r1":
        args.symbols = args.symbols or 4_000_000
        run_r1(args)
    else:
        args.symbols = args.symbols or 200_000
        run_r2(args)


if __name__ == "__main__":
    main()
