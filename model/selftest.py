"""Quick checks of the lane, stream and link-quality models (python3 -m model.selftest)."""

import sys
from pathlib import Path

from .cases import CASES, run_case_lane
from .channel import Channel, random_noise, random_symbols
from .fast_model import run_front_end
from .gen_vectors import GRAY_TO_INDEX, hard_symbol
from .sod_lane_model import (LaneConfig, LaneModel, LaneSchedule, metric_argmin, metric_less, run_lane, sat,
                             to_signed)
from .sod_lqm_model import LIMIT_RESET, LqmAlarm, period_lows
from .sod_stream_model import (WINDOW, Segment, codeword_symbols, lane_beats, match_stream, pack_beats,
                               stream_symbols, unpack_beats)

ROOT = Path(__file__).resolve().parents[1]
checks = []


def check(name, condition):
    checks.append(name)
    if not condition:
        print(f"FAIL {name}")
        sys.exit(1)


class ConstantChannel:
    def __init__(self, value):
        self.value = value

    def sample(self, symbol, code=0):
        return self.value


def test_arithmetic():
    check("sat clamps to 8 bits", sat(300, 8) == 127 and sat(-300, 8) == -128)
    check("modulo compare across the wrap", metric_less(4090, 5) and not metric_less(5, 4090))
    check("ties go to the lower index", metric_argmin([7, 3, 3, 9]) == 1)
    check("Gray map is a bijection", sorted(GRAY_TO_INDEX.values()) == [0, 1, 2, 3])


def test_ffe_gain():
    model = LaneModel()
    for _ in range(20):
        model.step(5, LaneConfig(ffe_adapt=0, level_adapt=0, loop_en=0))
    check("y = 4x with c1 = 128", model.y == 20)


def test_schedule():
    symbols = random_symbols(400, 1)
    channel = Channel(symbols, [0] * 400, 236)
    model = LaneModel()
    schedule = LaneSchedule()
    firsts = []
    for t in range(300):
        model.step(channel.sample(t), schedule.at(t))
        if model.llr_valid and model.llr_offset == 31:
            firsts.append(t)
    check("first LLR of window n after edge 32n + 107", firsts[:6] == [107 + 32 * n for n in range(6)])
    check("windows counter", model.windows == 6 and model.sts_windows == 6)


def test_loads_and_held_taps():
    symbols = random_symbols(600, 3)
    channel = Channel(symbols, random_noise(600, 320, 4), 236)
    frozen = {"ffe_adapt": 0}
    changes = {300: frozen, 400: {"tap_load": 1, "tap_index": 5, "tap_value": -77},
               450: {"level_load": 1, "h0_value": 40, "h1_value": -9, "level_adapt": 0}}
    schedule = LaneSchedule(LaneConfig(c0=-6, c2=11), changes)
    model = LaneModel()
    taps = {}
    h = {}
    for t in range(500):
        model.step(channel.sample(t), schedule.at(t))
        taps[t] = list(model.coef)
        h[t] = (model.h0, model.h1)
    check("adapted taps move before the freeze", taps[100] != taps[299])
    check("taps hold while frozen", taps[300] == taps[399])
    loaded = list(taps[399])
    loaded[5] = -77 << 8
    check("a load while frozen changes that tap alone", taps[400] == loaded and taps[499] == loaded)
    check("level load", h[450] == (40, -9) and h[499] == (40, -9))
    check("held taps on sts_tap", model.sts_taps[:3] == [(-6) & 0x3FF, 128, 11])


def test_fast_model():
    for closed, cfg in ((False, LaneConfig()), (True, LaneConfig(kp=12, c0=-5, c2=7))):
        count = 3000
        channel = Channel(random_symbols(count, 1), random_noise(count, 320, 2), 40 if closed else 236,
                          closed_loop=closed)
        full = []
        model = LaneModel()
        for t in range(count):
            model.step(channel.sample(t, full[t - 2][0] if t >= 2 else 0), cfg)
            full.append((model.pi_code, model.h0_reg, model.h1_reg, list(model.coef), model.loop_i,
                         model.loop_f, model.decision))
        fast = []
        run_front_end(channel, count, cfg, observe=lambda t, s: fast.append(
            (s["code"], s["H0"], s["H1"], s["coef"], s["I"], s["F"], s["decision"])))
        check(f"fast model matches the lane model ({'closed' if closed else 'open'} loop)", full == fast)


def test_decoding():
    count = 6000
    symbols = random_symbols(count, 9)
    record = run_lane(Channel(symbols, [0] * count, 236), count + 96)
    errors = sum(hard_symbol(record.llr[n][m]) != symbols[32 * n + m] for n in range(128, 186) for m in range(32))
    check("noise-free channel decodes without error once adapted", errors == 0)


def read_hex(name, bits=None):
    path = ROOT / "tests" / "cases" / name
    check(f"{name} exists", path.exists())
    values = [int(line, 16) for line in path.read_text().splitlines() if not line.startswith("//")]
    return [to_signed(v, bits) for v in values] if bits else values


def test_vectors():
    case = CASES["workload"]
    values = read_hex("workload/lane0_llr.hex")
    _, _, record = run_case_lane(case, 0, edges=32 * 12 + 110)
    expected = [data for window in record.windows(12) for data in window]
    check("committed workload vectors match the model", values[:len(expected)] == expected)

    # the channel as the test cases page states it, from the files alone
    pulse = read_hex("pulse.hex", 16)
    symbols = read_hex("closed_loop/lane0_symbols.hex")
    noise = read_hex("closed_loop/lane0_noise.hex", 16)
    samples = read_hex("closed_loop/lane0_samples.hex", 6)
    code = [value & 0xFF for value in read_hex("closed_loop/lane0_code.hex")]
    offset = CASES["closed_loop"].lanes[0].offset
    wrong = 0
    for k in range(3000):
        row = ((code[k - 2] if k >= 2 else 0) + offset) % 256
        acc = noise[k] + sum(pulse[10 * row + j + 2] * (2 * symbols[k - j] - 3)
                             for j in range(-2, 8) if 0 <= k - j < len(symbols))
        wrong += max(-32, min(31, (acc + 128) >> 8)) != samples[k]
    check("closed-loop samples follow the stated channel", wrong == 0)


def stream_places(symbols, windows):
    """(place, sequence number) of each real symbol, from the model's unique values."""
    where = {value: 32 * n + m for n, window in windows.items() for m, value in enumerate(window)}
    return [(place, where[value]) for place, value in enumerate(symbols) if value]


def random_drops(random, count, cw_beats):
    """Drops as a slow port leaves them: runs of one to a few windows, and long stalls."""
    dropped = set()
    window = 21
    while window < count - 40:
        if random.random() < 0.1:
            run = random.randint(100, 190)
        else:
            run = random.choice([1, 1, 1, 2, 2, 3, 5, 15])
        dropped |= set(range(window, window + run))
        window += run + random.randint(1, 12)
    return dropped


def test_stream():
    import random
    windows = {n: [((n * 32 + m) % 4000) + 1 for m in range(32)] for n in range(400)}

    # CW_BEATS 4, 5N = 20: window 21 dropped at place 672 (two symbols into a
    # beat), so three erasures and a skip of (3 - 32) mod 20 = 11 into window
    # 22; windows 23 and 24 at place 696 (one into a beat), four erasures and
    # (4 - 64) mod 20 = 0
    dropped = {21, 23, 24} | set(range(40, 140))
    gaps = []
    symbols = stream_symbols(windows, 0, 399, dropped, 4, gaps=gaps)
    check("a gap inside a beat ends it with erasures, then the skip",
          symbols[670:676] == windows[20][30:] + [0, 0, 0] + windows[22][11:12]
          and symbols[693:701] == windows[22][29:] + [0] * 4 + windows[25][:1])
    check("gaps with their erasures and skips", gaps[:3] == [(672, 3, 1, 11), (696, 4, 2, 0), (1180, 0, 100, 0)])
    places = stream_places(symbols, windows)
    check("sequence less place is constant modulo 5N",
          len({(q - p) % codeword_symbols(4) for p, q in places}) == 1)
    check("erasures only in the places of a beat after its gap",
          {p for p, value in enumerate(symbols) if not value}
          == {p for place, pads, _, _ in gaps for p in range(place, place + pads)})
    beats = lane_beats(windows, [Segment(0, 399, dropped)], cw_beats=4)
    check("tlast every N beats", all(last == ((b + 1) % 4 == 0) for b, (_, last) in enumerate(beats)))
    check("checker walk recovers the gaps",
          match_stream(unpack_beats(beats), windows, 0, 4) == [(672, 672, 715, 3), (696, 736, 800, 4),
                                                               (1180, 1280, 4480, 0)])

    # CW_BEATS 4: windows 21 to 25 are eight codewords, so the gap at place
    # 672 asks for no skip and takes no erasures
    gaps = []
    symbols = stream_symbols(windows, 0, 60, set(range(21, 26)), 4, gaps=gaps)
    check("whole codewords dropped leave no erasures and no skip",
          gaps == [(672, 0, 5, 0)] and symbols[670:673] == windows[20][30:] + windows[26][:1])
    check("checker walk over whole codewords", match_stream(symbols, windows, 0, 4) == [(672, 672, 832, 0)])

    # CW_BEATS 10, 5N = 50: two windows dropped ask for (e - 64) mod 50 = 36 + e
    # symbols, more than window 32 holds, so the skip runs into the gap of
    # window 33 and takes in its count: (4 + e - 32) mod 50 into window 34
    gaps = []
    symbols = stream_symbols(windows, 0, 60, {30, 31, 33}, 10, gaps=gaps)
    pads = (-960) % 5
    check("a skip that runs into a later gap takes in its count",
          gaps == [(960, pads, 3, (4 + pads - 32) % 50)] and symbols[960:961] == [windows[34][22 + pads]])
    check("the chained gap keeps the codeword place",
          len({(q - p) % 50 for p, q in stream_places(symbols, windows)}) == 1)
    check("checker walk over the chained gap",
          match_stream(symbols, windows, 0, 10) == [(960, 960, 34 * 32 + 22 + pads, pads)])

    # CW_BEATS 10: windows 3 to 7 dropped at place 96 give four erasures and a
    # skip of (4 - 160) mod 50 = 44, which runs over window 8 and meets the drop
    # of windows 9 to 13 with 12 left, so window 14 goes on at (12 - 160) mod 50
    symbols = stream_symbols(windows, 0, 30, set(range(3, 8)) | set(range(9, 14)), 10)
    check("a skip that meets a later gap wraps from that gap",
          symbols[92:101] == windows[2][28:] + [0] * 4 + windows[14][2:3])

    # random drop patterns against the walk, with windows that never repeat
    generator = random.Random(5)
    values = generator.sample(range(1, 4096), 4095)
    unique = {n: [values[(32 * n + m) % 4095] for m in range(32)] for n in range(127)}
    ok = True
    chained = 0
    padded = 0
    whole = 0
    for trial in range(300):
        cw_beats = generator.choice([1, 2, 3, 4, 5, 6, 7, 10, 20, 100])
        dropped = random_drops(generator, 127, cw_beats)
        gaps = []
        symbols = stream_symbols(unique, 0, 126, dropped, cw_beats, gaps=gaps)
        period = codeword_symbols(cw_beats)
        places = stream_places(symbols, unique)
        walked = match_stream(symbols, unique, 0, cw_beats)
        ok &= len({(q - p) % period for p, q in places}) == 1
        ok &= [(place, pads) for place, _, _, pads in walked] == [(place, pads) for place, pads, _, _ in gaps]
        ok &= all(skip < period for _, _, _, skip in gaps)
        ok &= all(to - start == WINDOW * count + skip or period > WINDOW
                  for (_, start, to, _), (_, _, count, skip) in zip(walked, gaps))
        ok &= all((to - start - pads) % period == 0 for _, start, to, pads in walked)
        chained += sum(count * WINDOW + skip != to - start for (_, start, to, _), (_, _, count, skip) in zip(walked, gaps))
        padded += sum(pads != 0 for _, pads, _, _ in gaps)
        single = [(place, pads) for (place, pads, count, skip), (_, start, to, _) in zip(gaps, walked)
                  if to - start == WINDOW * count + skip and (WINDOW * count) % period == 0]
        whole += sum(place % 5 != 0 for place, _ in single)
        ok &= all(pads == 0 for _, pads in single)
    check("300 random drop patterns: the walk finds every gap, skips below 5N", ok and chained and padded and whole)

    # a lost, misplaced or reordered symbol, a wrong erasure and a wrong skip break the walk
    symbols = stream_symbols(unique, 0, 126, {21, 22, 60}, 100)
    place, start, to, pads = match_stream(symbols, unique, 0, 100)[0]
    resumed = place + pads
    before = unique[(to - 1) // WINDOW][(to - 1) % WINDOW]
    bad = [symbols[:690] + symbols[691:],
           symbols[:700] + [symbols[701], symbols[700]] + symbols[702:],
           symbols[:700] + [0] + symbols[701:],
           symbols[:place] + [symbols[place - 1]] * pads + symbols[resumed:],
           symbols[:place] + [0] * (pads + 5) + symbols[resumed:],
           symbols[:resumed] + symbols[resumed + 1:],
           symbols[:resumed] + [before] + symbols[resumed:],
           symbols[:place] + [0] * 64 + unique[23] + symbols[place + 64:]]
    broken = 0
    for stream in bad:
        try:
            match_stream(stream, unique, 0, 100)
        except ValueError:
            broken += 1
    check("the walk rejects a lost, misplaced or reordered symbol, a wrong erasure, a wrong skip and "
          "the old rule's erasure windows",
          broken == len(bad))

    first = pack_beats(list(range(1, 41)), 3)
    check("symbol 5b+i in bits 12i+11:12i", first[1][0] & 0xFFF == 6 and (first[1][0] >> 48) & 0xFFF == 10)
    check("codeword length below the count ends with the next beat",
          [last for _, last in pack_beats([1] * 40, 5, cw_changes={3: 2})] == [0, 0, 0, 1, 0, 1, 0, 1])

    reset = lane_beats(windows, [Segment(0, 30, end="lane", delivered=10), Segment(0, 30)], cw_beats=4)
    check("lane reset completes the codeword with erasure beats",
          reset[10:12] == [(0, 0), (0, 1)] and reset[12:] == lane_beats(windows, [Segment(0, 30)], 4))
    slipped = lane_beats(windows, [Segment(0, 30, slip=3)], cw_beats=4)
    check("slip drops the first symbols", slipped[0][0] & 0xFFF == windows[0][3])


def test_alarm():
    beat = sum((value & 0x3F) << (6 * i) for i, value in enumerate([3, -4, 31, -32, 0, 9, -9, 2, 20, -1]))
    check("low LLRs of a beat, -32 as magnitude 32", period_lows([(beat, 0)], 1, 4) == [4])
    check("LQM_BEATS below the running count ends the period with the next beat",
          period_lows([(beat, 0)] * 7, 6, 4, changes={4: 2}) == [20, 8])

    alarm = LqmAlarm()
    check("reset values", (alarm.limit, alarm.alarm) == (LIMIT_RESET, 0))
    check("no period reaches the reset limit", alarm.edge(ends=[(0, 655350)]) == 0)
    alarm.edge(limit_write=(0x1234_5678, 0b0100))
    check("limit bits 19:16 from strobe 2, none above", alarm.limit == 0x4FFFF)
    alarm.edge(limit_write=(7, 0xF))
    check("a count at the limit raises nothing", alarm.edge(ends=[(1, 7)]) == 0)
    check("a count above it raises its own lane", alarm.edge(ends=[(2, 8)]) == 0b0100)
    alarm.edge(limit_write=(0, 0xF))
    check("limit 0 and one low LLR", alarm.edge(ends=[(0, 1)]) == 0b0101)
    check("bits stay set", alarm.edge() == 0b0101)
    check("write 1 clears, 0 keeps", alarm.edge(alarm_write=(0b0001, 0x1)) == 0b0100)
    check("no clear without strobe 0", alarm.edge(alarm_write=(0xF, 0xE)) == 0b0100)
    check("a period end in the cycle of its clear is kept",
          alarm.edge(ends=[(2, 3)], alarm_write=(0b0100, 0x1)) == 0b0100)
    check("a clear in the cycle of another lane's end", alarm.edge(ends=[(3, 1)], alarm_write=(0b0100, 0x1)) == 0b1000)
    check("a limit written at a period end applies from the next",
          alarm.edge(ends=[(1, 4)], limit_write=(9, 0xF)) == 0b1010 and alarm.edge(ends=[(0, 4)]) == 0b1010)
    alarm.core_reset()
    check("core reset", (alarm.limit, alarm.alarm) == (LIMIT_RESET, 0))

    # erasure beats after a lane reset are ten zero LLRs each
    windows = {n: [((n * 32 + m) % 4000) + 1 for m in range(32)] for n in range(40)}
    beats = lane_beats(windows, [Segment(0, 30, end="lane", delivered=10), Segment(0, 30)], cw_beats=4)
    lows = period_lows(beats, 1, 1)
    alarm.edge(limit_write=(9, 0xF))
    raised = [alarm.edge(ends=[(2, low)]) for low in lows]
    check("the erasure beats of a lane reset raise its alarm", lows[10:12] == [10, 10] and raised.index(0b0100) == 10)


def main():
    for test in (test_arithmetic, test_ffe_gain, test_schedule, test_loads_and_held_taps, test_fast_model,
                 test_decoding, test_vectors, test_stream, test_alarm):
        test()
    print(f"model selftest: {len(checks)} checks passed")


if __name__ == "__main__":
    main()
