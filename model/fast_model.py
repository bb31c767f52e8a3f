"""Reduced lane model for long runs, without the units that feed nothing back."""

from .sod_lane_model import (BM_MAX, DEFAULT_TAPS, LEVELS, LOOP_ONE, METRIC_MASK, LaneConfig, sat, sgn)

RING = 64


def run_front_end(channel, edges, cfg=None, taps=DEFAULT_TAPS, observe=None, every=1):
    """Run edges 0 .. edges-1 with a fixed configuration.

    The arithmetic and latencies are the lane model's, without the backward
    units, the combiner and the status outputs. observe(t, state) is called
    after every `every`-th edge with the registers that the long runs watch.
    """
    cfg = cfg or LaneConfig()
    held = {0: cfg.c0, 1: cfg.c1, 2: cfg.c2}
    coef = [0] * taps
    h0_reg, h1_reg = 32 << 8, 0
    table = [[0] * 4 for _ in range(4)]
    x = [0] * RING
    y = [0] * RING
    bm = [None] * RING
    decision = [0] * RING
    alpha = [0, 0, 0, 0]
    timing_error = 0
    slicer_sign = 0
    loop_p = loop_i = loop_f = 0
    code = 0
    strobe = 0
    code_after = [0] * 4
    zero_bm = [[0] * 4 for _ in range(4)]
    for slot in range(RING):
        bm[slot] = zero_bm
    level_step = 1 << cfg.level_mu
    limit = LOOP_ONE - 1

    for t in range(edges):
        sample = channel.sample(t, code_after[(t - 2) % 4] if t >= 2 else 0)

        # S2 fixes y of symbol t-2 with the coefficients held now
        k = t - 2
        acc = 0
        for i in range(taps):
            c = held[i] if i < 3 else coef[i] >> 8
            acc += c * x[(k + 1 - i) % RING] if k + 1 - i >= 0 else 0
        y_new = sat((acc + 16) >> 5, 8)

        # S5 samples the level table for symbol t-5
        k5 = t - 5
        y5 = y[k5 % RING] if k5 >= -4 else 0
        bm_new = [[min(BM_MAX, ((y5 - table[a][b]) ** 2) >> 4) for b in range(4)] for a in range(4)]

        # S7 forward ACS for symbol t-7
        bm7 = bm[(t - 7) % RING]
        base = alpha[0]
        new_alpha = []
        for a in range(4):
            row = bm7[a]
            best = None
            for b in range(4):
                value = (alpha[b] + row[b]) & METRIC_MASK
                key = ((value - base + 2048) & METRIC_MASK)
                if best is None or key < best[0]:
                    best = (key, value)
            new_alpha.append(best[1])

        # S8 decision and timing error for symbol t-8
        k8 = t - 8
        keys = [((v - base + 2048) & METRIC_MASK) for v in alpha]
        dec = keys.index(min(keys))
        a_now = LEVELS[dec]
        a_prev = LEVELS[decision[(k8 - 1) % RING]]
        a_prev2 = LEVELS[decision[(k8 - 2) % RING]]
        y8 = y[k8 % RING]
        y8_prev = y[(k8 - 1) % RING]
        h1 = h1_reg >> 8
        error_new = y8 * a_prev - y8_prev * a_now - h1 * (a_prev * a_prev - a_now * a_prev2)

        # S9 slicer sign and P, I for symbol t-9
        k9 = t - 9
        slicer_new = sgn(y[k9 % RING] - table[decision[k9 % RING]][decision[(k9 - 1) % RING]])
        if cfg.loop_en:
            p_new = sat(timing_error << cfg.kp, 22)
            i_new = sat(loop_i + (timing_error << cfg.ki), 24)
        else:
            p_new, i_new = 0, loop_i

        # S10 code, taps and levels for symbol t-10
        strobe = 0
        if cfg.loop_en:
            f = loop_f + max(-limit, min(limit, loop_p + loop_i))
            if f >= LOOP_ONE:
                loop_f, code, strobe = f - LOOP_ONE, (code + 1) & 0xFF, 1
            elif f <= -LOOP_ONE:
                loop_f, code, strobe = f + LOOP_ONE, (code - 1) & 0xFF, 1
            else:
                loop_f = f
        k10 = t - 10
        if cfg.ffe_adapt and slicer_sign:
            step = slicer_sign << cfg.ffe_mu
            for i in range(3, taps):
                m = k10 + 1 - i
                sx = 1 if m < 0 or x[m % RING] >= 0 else -1
                coef[i] = sat(coef[i] - step * sx, 18)
        table_new = [[(h0_reg >> 8) * a + h1 * b for b in LEVELS] for a in LEVELS]
        if cfg.level_adapt and slicer_sign:
            h0_reg = sat(h0_reg + slicer_sign * sgn(LEVELS[decision[k10 % RING]]) * level_step, 16)
            h1_reg = sat(h1_reg + slicer_sign * sgn(LEVELS[decision[(k10 - 1) % RING]]) * level_step, 16)

        # the edge
        x[t % RING] = sample
        y[k % RING] = y_new
        bm[k5 % RING] = bm_new
        alpha = new_alpha
        decision[k8 % RING] = dec
        timing_error, slicer_sign = error_new, slicer_new
        loop_p, loop_i = p_new, i_new
        table = table_new
        code_after[t % 4] = code

        if observe is not None and t % every == 0:
            observe(t, {"code": code, "strobe": strobe, "h0": h0_reg >> 8, "h1": h1_reg >> 8,
                        "H0": h0_reg, "H1": h1_reg, "coef": list(coef), "I": loop_i, "F": loop_f,
                        "P": loop_p, "decision": dec, "sample": sample})
