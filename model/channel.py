"""Bench channel: PAM4 symbols, tabulated pulse per phase, noise and the 6-bit ADC."""

import math

import numpy as np

PULSE_WEIGHTS = {-1: 0.05, 0: 1.0, 1: 0.5, 2: 0.2, 3: 0.1, 4: 0.05}
ROLL_OFF = 0.5
AMPLITUDE = 5.5
TABLE_SHIFT = 8
FIRST_TAP = -2
TAP_COUNT = 10
PHASES = 256


def raised_cosine(t):
    if abs(1 - (2 * ROLL_OFF * t) ** 2) < 1e-12:
        return math.pi / 4 * np.sinc(1 / (2 * ROLL_OFF))
    return float(np.sinc(t)) * math.cos(math.pi * ROLL_OFF * t) / (1 - (2 * ROLL_OFF * t) ** 2)


def pulse(t):
    return sum(weight * raised_cosine(t - position) for position, weight in PULSE_WEIGHTS.items())


def row_phase(row):
    """Sampling phase of a table row in UI; larger rows sample later."""
    return (row - PHASES if row >= PHASES // 2 else row) / PHASES


def pulse_table():
    scale = AMPLITUDE * (1 << TABLE_SHIFT)
    return [[math.floor(scale * pulse(j + row_phase(row)) + 0.5)
             for j in range(FIRST_TAP, FIRST_TAP + TAP_COUNT)]
            for row in range(PHASES)]


def random_symbols(count, seed):
    return [int(i) for i in np.random.default_rng(seed).integers(0, 4, count)]


def random_noise(count, sigma, seed):
    values = np.rint(np.random.default_rng(seed).normal(0.0, sigma, count))
    return [int(v) for v in np.clip(values, -32768, 32767)]


class Channel:
    """Samples of one lane, open loop (fixed phase) or closed loop (live code)."""

    def __init__(self, symbols, noise, offset, closed_loop=False, table=None):
        self.levels = [2 * i - 3 for i in symbols]
        self.noise = noise
        self.offset = offset
        self.closed_loop = closed_loop
        self.table = table or pulse_table()

    def level(self, symbol):
        return self.levels[symbol] if 0 <= symbol < len(self.levels) else 0

    def row(self, code):
        return ((code if self.closed_loop else 0) + self.offset) % PHASES

    def sample(self, symbol, code=0):
        """ADC sample of a lane symbol; code is pi_code driven after edge symbol-2."""
        if symbol < 0 or symbol >= len(self.levels):
            return 0
        taps = self.table[self.row(code)]
        acc = self.noise[symbol]
        for index, tap in enumerate(taps):
            acc += tap * self.level(symbol - (FIRST_TAP + index))
        return max(-32, min(31, (acc + (1 << (TABLE_SHIFT - 1))) >> TABLE_SHIFT))
