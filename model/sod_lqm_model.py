"""Link-quality monitor at the quad's port: period counts and the alarm registers."""

LQM_BEATS_RESET = 1000
LQM_THRESH_RESET = 4
LIMIT_RESET = 0xFFFFF
LIMIT_BITS = 0xFFFFF
LLRS_PER_BEAT = 10
LLR_BITS = 6


def llr_magnitudes(data):
    """The ten LLR magnitudes of a beat; -32 counts as 32."""
    magnitudes = []
    for i in range(LLRS_PER_BEAT):
        llr = (data >> (LLR_BITS * i)) & 0x3F
        magnitudes.append(64 - llr if llr & 0x20 else llr)
    return magnitudes


def period_lows(beats, lqm_beats=LQM_BEATS_RESET, thresh=LQM_THRESH_RESET, changes=None):
    """LQM_LOW_N of each period that a lane's beats complete.

    changes maps a beat number to the LQM_BEATS value in force from it on; a
    value below the running count ends the period with that beat.
    """
    length = max(lqm_beats, 1)
    lows = []
    count = 0
    low = 0
    for beat, (data, _) in enumerate(beats):
        if changes and beat in changes:
            length = max(changes[beat], 1)
        low += sum(1 for magnitude in llr_magnitudes(data) if magnitude < thresh)
        count += 1
        if count >= length:
            lows.append(low)
            count = 0
            low = 0
    return lows


def write_bytes(value, data, strobe):
    for byte in range(4):
        if strobe >> byte & 1:
            mask = 0xFF << (8 * byte)
            value = (value & ~mask) | (data & mask)
    return value


class LqmAlarm:
    """LQM_ALARM_LIMIT and LQM_ALARM, stepped one core edge at a time."""

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.limit = LIMIT_RESET
        self.alarm = 0

    def edge(self, ends=(), limit_write=None, alarm_write=None):
        """One core edge: ends as (lane, low) of the periods that end at it,
        and a write to either register, as (data, strobe), that takes effect
        at it. Returns LQM_ALARM after the edge.

        The periods compare with the limit from before the edge, and a raise
        wins over a clear of the same bit.
        """
        raised = 0
        for lane, low in ends:
            if low > self.limit:
                raised |= 1 << lane
        cleared = alarm_write[0] & 0xF if alarm_write and alarm_write[1] & 1 else 0
        self.alarm = (self.alarm & ~cleared) | raised
        if limit_write:
            self.limit = write_bytes(self.limit, *limit_write) & LIMIT_BITS
        return self.alarm
