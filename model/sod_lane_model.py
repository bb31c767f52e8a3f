"""Bit-exact, edge-by-edge reference model of one sod_lane partition."""

from dataclasses import dataclass, fields, replace

DEFAULT_TAPS = 8
LEVELS = (-3, -1, 1, 3)
GRAY_BITS = (0b00, 0b01, 0b11, 0b10)
METRIC_MASK = 0xFFF
METRIC_HALF = 2048
BM_MAX = 511
LOOP_ONE = 1 << 20
WINDOW = 32
BUFFER_DEPTH = 128


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def sgn(value):
    return (value > 0) - (value < 0)


def sgnx(sample):
    return 1 if sample >= 0 else -1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def metric_less(u, v):
    return ((u - v) & METRIC_MASK) >= METRIC_HALF


def metric_argmin(values):
    best = 0
    for index in range(1, len(values)):
        if metric_less(values[index], values[best]):
            best = index
    return best


def metric_min(values):
    return values[metric_argmin(values)]


@dataclass(frozen=True)
class LaneConfig:
    """Values of the cfg_* inputs as the lane's logic sees them at one edge."""

    c0: int = 0
    c1: int = 128
    c2: int = 0
    ffe_adapt: int = 1
    ffe_mu: int = 2
    level_adapt: int = 1
    level_mu: int = 4
    loop_en: int = 1
    kp: int = 12
    ki: int = 0
    llr_shift: int = 3
    tap_load: int = 0
    tap_index: int = 0
    tap_value: int = 0
    level_load: int = 0
    h0_value: int = 0
    h1_value: int = 0
    tap_sel: int = 1


PULSE_FIELDS = ("tap_load", "level_load")
CONFIG_FIELDS = tuple(field.name for field in fields(LaneConfig))


class LaneSchedule:
    """Configuration per edge: a base value and changes from given edges on.

    A change listed at edge t is in force for every register update at edge t
    and later. The load pulses are in force at their listed edge alone.
    """

    def __init__(self, base=None, changes=None):
        self.base = base or LaneConfig()
        self.changes = sorted((changes or {}).items())
        for _, change in self.changes:
            for name in change:
                if name not in CONFIG_FIELDS:
                    raise ValueError(f"unknown configuration field {name}")
        self._edge = None
        self._held = self.base
        self._next = 0

    def at(self, edge):
        if self._edge is None or edge < self._edge:
            self._held = self.base
            self._next = 0
        self._edge = edge
        while self._next < len(self.changes) and self.changes[self._next][0] <= edge:
            change = {name: value for name, value in self.changes[self._next][1].items()
                      if name not in PULSE_FIELDS}
            self._held = replace(self._held, **change)
            self._next += 1
        pulses = {name: 0 for name in PULSE_FIELDS}
        for change_edge, change in self.changes:
            if change_edge == edge:
                pulses.update({name: value for name, value in change.items() if name in PULSE_FIELDS})
        return replace(self._held, **pulses)


def level_table(h0, h1):
    return [[h0 * a + h1 * b for b in LEVELS] for a in LEVELS]


def branch_metrics(y, table):
    return [[min(BM_MAX, ((y - table[a][b]) ** 2) >> 4) for b in range(4)] for a in range(4)]


class BackwardUnit:
    """Pipeline registers of one sod_acs_bwd and its own BMU.

    Each stage register carries the step j and the symbol it serves, as the
    RTL's valid bits and counters do.
    """

    def __init__(self):
        self.read = None
        self.bmu = None
        self.gamma = None
        self.beta = [0] * 4


class LaneModel:
    """Registers of sod_lane, stepped one rising edge of lane_clk at a time.

    The constructor leaves the state after the reset edge (-1). Each call of
    step() computes every register's next value from the values held before
    the edge and then updates them together. Pure alignment delays are kept as
    histories indexed by symbol, which read as the reset value (zero, or
    decision index 0) before the pipeline has written them.
    """

    def __init__(self, taps=DEFAULT_TAPS):
        if not 8 <= taps <= 16:
            raise ValueError("TAPS must be 8 to 16")
        self.taps = taps
        self.edge = -1

        # FFE
        self.delay = [0] * taps
        self.products = [0] * taps
        self.product_sum = 0
        self.y = 0
        self.coef = [0] * taps

        # level estimator and table
        self.h0_reg = 32 << 8
        self.h1_reg = 0
        self.table = level_table(0, 0)

        # forward BMU, ACS, decision and timing error
        self.bmu_y = 0
        self.bmu_table = level_table(0, 0)
        self.bm = [[0] * 4 for _ in range(4)]
        self.alpha = [0] * 4
        self.decision = 0
        self.timing_error = 0
        self.slicer_sign = 0

        # loop filter
        self.loop_p = 0
        self.loop_i = 0
        self.loop_f = 0
        self.pi_code = 0
        self.pi_strobe = 0

        # windows, sample buffer, window SRAM, backward units and combiner
        self.sample_buffer = [(None, 0)] * BUFFER_DEPTH
        self.window_sram = [(None, [0] * 4)] * BUFFER_DEPTH
        self.sram_address = None
        self.sram_read = None
        self.sram_data = None
        self.units = [BackwardUnit(), BackwardUnit()]
        self.c1 = None
        self.c2 = None
        self.c3 = None
        self.llr_valid = 0
        self.llr_data = 0
        self.llr_offset = 0
        self.windows = 0

        # status outputs
        self.sts_tap = 0
        self.sts_taps = [0] * 16
        self.sts_h0 = 0
        self.sts_h1 = 0
        self.sts_pi_code = 0
        self.sts_integ = 0
        self.sts_windows = 0

        # alignment histories by symbol
        self.x_history = {}
        self.y_history = {}
        self.decision_history = {}

    @property
    def h0(self):
        return self.h0_reg >> 8

    @property
    def h1(self):
        return self.h1_reg >> 8

    def coefficient(self, index, cfg):
        if index == 0:
            return cfg.c0
        if index == 1:
            return cfg.c1
        if index == 2:
            return cfg.c2
        if index < self.taps:
            return self.coef[index] >> 8
        return 0

    def x_of(self, symbol):
        return self.x_history.get(symbol, 0)

    def y_of(self, symbol):
        return self.y_history.get(symbol, 0)

    def level_of(self, symbol):
        return LEVELS[self.decision_history.get(symbol, 0)]

    def step(self, sample, cfg):
        """Advance one edge; sample is adc_sample as captured at this edge."""
        t = self.edge + 1
        taps = self.taps

        # FFE, S1 to S4
        new_delay = [sample] + self.delay[:-1]
        new_products = [self.coefficient(i, cfg) * self.delay[i] for i in range(taps)]
        new_sum = sum(self.products)
        new_y = sat((self.product_sum + 16) >> 5, 8)

        # level table from the h registers held before this edge
        new_table = level_table(self.h0, self.h1)

        # forward BMU S5 and S6, ACS S7
        new_bmu_y = self.y
        new_bmu_table = self.table
        new_bm = branch_metrics(self.bmu_y, self.bmu_table)
        new_alpha = [metric_min([(self.alpha[b] + self.bm[a][b]) & METRIC_MASK for b in range(4)])
                     for a in range(4)]

        # S8 decision and timing error of symbol t-8
        k = t - 8
        decision = metric_argmin(self.alpha)
        a_now = LEVELS[decision]
        a_prev = self.level_of(k - 1)
        a_prev2 = self.level_of(k - 2)
        new_error = (self.y_of(k) * a_prev - self.y_of(k - 1) * a_now
                     - self.h1 * (a_prev * a_prev - a_now * a_prev2))

        # S9 slicer sign and loop filter of symbol t-9
        k = t - 9
        slicer = self.y_of(k) - self.table[self.decision_history.get(k, 0)][self.decision_history.get(k - 1, 0)]
        new_slicer_sign = sgn(slicer)
        if cfg.loop_en:
            new_p = sat(self.timing_error << cfg.kp, 22)
            new_i = sat(self.loop_i + (self.timing_error << cfg.ki), 24)
        else:
            new_p = 0
            new_i = self.loop_i

        # S10 phase accumulator, code and strobe
        new_f, new_code, new_strobe = self.loop_f, self.pi_code, 0
        if cfg.loop_en:
            step_value = clamp(self.loop_p + self.loop_i, -(LOOP_ONE - 1), LOOP_ONE - 1)
            f = self.loop_f + step_value
            if f >= LOOP_ONE:
                new_f, new_code, new_strobe = f - LOOP_ONE, (self.pi_code + 1) & 0xFF, 1
            elif f <= -LOOP_ONE:
                new_f, new_code, new_strobe = f + LOOP_ONE, (self.pi_code - 1) & 0xFF, 1
            else:
                new_f = f

        # S10 FFE adaptation from symbol t-10
        k = t - 10
        new_coef = list(self.coef)
        if cfg.ffe_adapt or cfg.tap_load:
            for i in range(3, taps):
                if cfg.tap_load and cfg.tap_index == i:
                    new_coef[i] = cfg.tap_value << 8
                elif cfg.ffe_adapt:
                    update = self.slicer_sign * sgnx(self.x_of(k + 1 - i)) << cfg.ffe_mu
                    new_coef[i] = sat(self.coef[i] - update, 18)

        # S10 level estimator
        new_h0, new_h1 = self.h0_reg, self.h1_reg
        if cfg.level_load:
            new_h0, new_h1 = cfg.h0_value << 8, cfg.h1_value << 8
        elif cfg.level_adapt:
            step_size = 1 << cfg.level_mu
            new_h0 = sat(self.h0_reg + self.slicer_sign * sgn(self.level_of(k)) * step_size, 16)
            new_h1 = sat(self.h1_reg + self.slicer_sign * sgn(self.level_of(k - 1)) * step_size, 16)

        # sample buffer and window SRAM writes
        new_buffer_entry = (t - 5, self.y)
        new_sram_entry = (t - 7, list(self.alpha))

        # backward units, the SRAM read port and combiner C1
        new_units = [self._step_unit(t, index, unit) for index, unit in enumerate(self.units)]
        new_sram_address = self._sram_address(t)
        if self.sram_address is not None:
            new_sram_read = self.window_sram[self.sram_address % BUFFER_DEPTH]
        else:
            new_sram_read = None
        new_sram_data = self.sram_read
        new_c1 = self._combiner_sums(t)

        # combiner C2 to C4
        new_c2 = None
        if self.c1 is not None:
            offset, sums = self.c1
            minima = [[metric_min([sums[a][b] for a in range(4) for b in range(4)
                                   if (GRAY_BITS[a] >> bit) & 1 == value])
                       for value in (0, 1)] for bit in (1, 0)]
            new_c2 = (offset, minima)
        new_c3 = None
        if self.c2 is not None:
            offset, minima = self.c2
            new_c3 = (offset, [to_signed(m[1] - m[0], 12) for m in minima])
        new_llr = None
        if self.c3 is not None:
            offset, differences = self.c3
            b1, b0 = (clamp(d >> cfg.llr_shift, -31, 31) for d in differences)
            new_llr = (offset, ((b1 & 0x3F) << 6) | (b0 & 0x3F))
        new_windows = self.windows
        if new_llr is not None and new_llr[0] == 0:
            new_windows = (self.windows + 1) & 0xFFFF

        # status outputs, registered from the values held before this edge
        new_sts_taps = [self.coefficient(i, cfg) & 0x3FF for i in range(16)]
        new_sts_tap = new_sts_taps[cfg.tap_sel]
        new_sts = (self.h0 & 0xFF, self.h1 & 0xFF, self.pi_code, (self.loop_i >> 8) & 0xFFFF, self.windows)

        # the edge
        if t >= 0:
            self.x_history[t] = sample
        self.y_history[t - 4] = new_y
        self.decision_history[t - 8] = decision
        self.delay = new_delay
        self.products = new_products
        self.product_sum = new_sum
        self.y = new_y
        self.table = new_table
        self.bmu_y, self.bmu_table, self.bm, self.alpha = new_bmu_y, new_bmu_table, new_bm, new_alpha
        self.decision, self.timing_error, self.slicer_sign = decision, new_error, new_slicer_sign
        self.loop_p, self.loop_i = new_p, new_i
        self.loop_f, self.pi_code, self.pi_strobe = new_f, new_code, new_strobe
        self.coef = new_coef
        self.h0_reg, self.h1_reg = new_h0, new_h1
        if t - 5 >= 0:
            self.sample_buffer[(t - 5) % BUFFER_DEPTH] = new_buffer_entry
        if t - 7 >= 0:
            self.window_sram[(t - 7) % BUFFER_DEPTH] = new_sram_entry
        self.units = new_units
        self.sram_address, self.sram_read, self.sram_data = new_sram_address, new_sram_read, new_sram_data
        self.c1, self.c2, self.c3 = new_c1, new_c2, new_c3
        if new_llr is not None:
            self.llr_valid, self.llr_offset, self.llr_data = 1, new_llr[0], new_llr[1]
        else:
            self.llr_valid = 0
        self.windows = new_windows
        self.sts_taps, self.sts_tap = new_sts_taps, new_sts_tap
        self.sts_h0, self.sts_h1, self.sts_pi_code, self.sts_integ, self.sts_windows = new_sts
        self.edge = t
        self._forget(t)

    @staticmethod
    def _run_step(t, unit_index):
        """Window control: (window, j) whose read unit unit_index does at edge t.

        The run for window n starts at K = 32n + 63 and reads y(s_j), s_j = K - j,
        at edge K + 6 + j for j = 0 .. 63. Unit n mod 2 takes the run.
        """
        first = t - (2 * WINDOW - 1) - 6
        if first < 0:
            return None
        for window in (first // WINDOW, first // WINDOW - 1):
            j = first - WINDOW * window
            if window >= 0 and window % 2 == unit_index and 0 <= j < 2 * WINDOW:
                return window, j
        return None

    def _sram_address(self, t):
        for unit_index in (0, 1):
            run = self._run_step(t, unit_index)
            if run is not None and run[1] >= WINDOW:
                window, j = run
                return WINDOW * window + 2 * WINDOW - 1 - j
        return None

    def _step_unit(self, t, unit_index, unit):
        new = BackwardUnit()

        # read y(s_j) at K+6+j
        run = self._run_step(t, unit_index)
        if run is not None:
            window, j = run
            symbol = WINDOW * window + 2 * WINDOW - 1 - j
            tag, value = self.sample_buffer[symbol % BUFFER_DEPTH]
            if tag != symbol:
                raise AssertionError(f"edge {t}: sample buffer holds symbol {tag}, not {symbol}")
            new.read = (j, symbol, value)

        # BMU stage 1 at K+7+j samples the level table
        if unit.read is not None:
            j, symbol, value = unit.read
            new.bmu = (j, symbol, value, self.table)

        # BMU stage 2 at K+8+j
        if unit.bmu is not None:
            j, symbol, value, table = unit.bmu
            new.gamma = (j, symbol, branch_metrics(value, table))

        # beta(s_j) at K+9+j, from beta(K+1) = 0
        new.beta = unit.beta
        if unit.gamma is not None:
            j, symbol, gamma = unit.gamma
            following = [0] * 4 if j == 0 else unit.beta
            new.beta = [metric_min([(gamma[a][b] + following[a]) & METRIC_MASK for a in range(4)])
                        for b in range(4)]
        return new

    def _combiner_sums(self, t):
        """Combiner C1 at K+9+j for j >= 32: alpha(s) + gamma(s) + beta(s+1)."""
        for unit in self.units:
            if unit.gamma is None or unit.gamma[0] < WINDOW:
                continue
            j, symbol, gamma = unit.gamma
            tag, alpha = self.sram_data if self.sram_data is not None else (None, None)
            if tag != symbol:
                raise AssertionError(f"edge {t}: window SRAM data holds symbol {tag}, not {symbol}")
            sums = [[(alpha[b] + gamma[a][b] + unit.beta[a]) & METRIC_MASK for b in range(4)]
                    for a in range(4)]
            return (symbol % WINDOW, sums)
        return None

    def _forget(self, t):
        for history in (self.x_history, self.y_history, self.decision_history):
            history.pop(t - 48, None)


TRACE_HEADER = """\
# sod_lane model trace, one line per lane edge, register contents after the edge
# edge  edge number t (symbol 0 is captured at edge 0)
# y     S4 equalized sample y(t-4)
# bm    S6 forward branch metrics BM(t-6)(a,b), a major, 16 values
# alpha S7 forward metrics alpha(t-6), states 0..3
# dec   S8 decision index a(t-8)
# e     S8 timing error e(t-8)
# slc   S9 slicer error sign s(t-9)
# P I   S9 loop filter registers
# F code strobe  S10 phase accumulator, pi_code, pi_strobe
# h0 h1 level estimates (H >>> 8)
# c     adapted taps 3..TAPS-1 (C >>> 8)
# llr   '-' or offset:b1:b0 of the LLR output register
"""


def trace_line(model):
    bm = " ".join(str(model.bm[a][b]) for a in range(4) for b in range(4))
    alpha = " ".join(str(v) for v in model.alpha)
    taps = " ".join(str(model.coef[i] >> 8) for i in range(3, model.taps))
    if model.llr_valid:
        llr = f"{model.llr_offset}:{to_signed(model.llr_data >> 6, 6)}:{to_signed(model.llr_data, 6)}"
    else:
        llr = "-"
    return (f"{model.edge} y {model.y} bm {bm} alpha {alpha} dec {model.decision} "
            f"e {model.timing_error} slc {model.slicer_sign} P {model.loop_p} I {model.loop_i} "
            f"F {model.loop_f} code {model.pi_code} strobe {model.pi_strobe} "
            f"h0 {model.h0} h1 {model.h1} c {taps} llr {llr}")


class LaneRecord:
    """What one lane run gives: outputs per edge and LLR windows by index."""

    def __init__(self):
        self.samples = []
        self.code = []
        self.status = []
        self.taps = []
        self.llr = {}

    def windows(self, count):
        return [self.llr[n] for n in range(count)]


def run_lane(channel, edges, schedule=None, taps=DEFAULT_TAPS, trace=None):
    """Run one lane from its reset for edges 0 .. edges-1.

    channel.sample(k, code) gives the sample captured at edge k, where code is
    pi_code as driven after edge k-2. trace, if given, is a writable text file.
    """
    schedule = schedule or LaneSchedule()
    model = LaneModel(taps)
    record = LaneRecord()
    code_after = {-1: 0}
    if trace is not None:
        trace.write(TRACE_HEADER)
    for t in range(edges):
        sample = channel.sample(t, code_after.get(t - 2, 0))
        model.step(sample, schedule.at(t))
        code_after[t] = model.pi_code
        code_after.pop(t - 3, None)
        record.samples.append(sample)
        record.code.append((model.pi_strobe << 8) | model.pi_code)
        record.status.append((model.sts_windows, model.sts_integ, model.sts_pi_code, model.sts_h1, model.sts_h0))
        record.taps.append(list(model.sts_taps))
        if model.llr_valid:
            window = model.windows - 1 if model.llr_offset == 0 else model.windows
            record.llr.setdefault(window, [None] * WINDOW)[model.llr_offset] = model.llr_data
        if trace is not None:
            trace.write(trace_line(model) + "\n")
    return record
