"""The bench cases: channel, seeds and configuration of every lane."""

from dataclasses import dataclass

from .channel import Channel, random_noise, random_symbols
from .sod_lane_model import DEFAULT_TAPS, LaneConfig, LaneSchedule, run_lane

NOISE_SIGMA = 320
SETTLED_PHASE = 236
CLOSED_LOOP_OFFSET = 40
CLOSED_LOOP_KP = 12


@dataclass(frozen=True)
class LaneCase:
    symbol_seed: int
    noise_seed: int
    offset: int
    closed_loop: bool = False
    config: LaneConfig = LaneConfig()


@dataclass(frozen=True)
class Case:
    name: str
    symbols: int
    lanes: tuple

    @property
    def windows(self):
        # the last window needs the next one for its warm-up
        return self.symbols // 32 - 1

    @property
    def edges(self):
        return self.symbols + 96


CASES = {
    "workload": Case("workload", 16384, tuple(
        LaneCase(symbol_seed=100 + lane, noise_seed=200 + lane, offset=SETTLED_PHASE) for lane in range(4))),
    "closed_loop": Case("closed_loop", 16384, (
        LaneCase(symbol_seed=300, noise_seed=400, offset=CLOSED_LOOP_OFFSET, closed_loop=True,
                 config=LaneConfig(kp=CLOSED_LOOP_KP)),)),
}


def lane_inputs(case, lane):
    spec = case.lanes[lane]
    symbols = random_symbols(case.symbols, spec.symbol_seed)
    noise = random_noise(case.symbols, NOISE_SIGMA, spec.noise_seed)
    channel = Channel(symbols, noise, spec.offset, closed_loop=spec.closed_loop)
    return symbols, noise, channel


def run_case_lane(case, lane, taps=DEFAULT_TAPS, edges=None, trace=None, schedule=None):
    symbols, noise, channel = lane_inputs(case, lane)
    schedule = schedule or LaneSchedule(case.lanes[lane].config)
    record = run_lane(channel, edges or case.edges, schedule, taps=taps, trace=trace)
    return symbols, noise, record
