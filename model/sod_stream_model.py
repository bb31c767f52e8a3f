"""One lane's LLR stream at the quad's port, from its windows and events."""

from dataclasses import dataclass, field

WINDOW = 32
SYMBOLS_PER_BEAT = 5
SYMBOL_BITS = 12
TLAST_BIT = 63


def codeword_windows(cw_beats):
    """Windows in the erasure modulus: 5 N windows are exactly 32 codewords."""
    return SYMBOLS_PER_BEAT * max(cw_beats, 1)


def window_slots(first, last, dropped, cw_beats):
    """Stream order of windows first .. last: window index, or None for an erasure.

    Each admitted window is preceded by (windows dropped since the previous
    admitted one) mod 5N erasure windows. Drops after the last admitted
    window leave nothing.
    """
    slots = []
    pending = 0
    for window in range(first, last + 1):
        if window in dropped:
            pending += 1
            continue
        slots.extend([None] * (pending % codeword_windows(cw_beats)))
        slots.append(window)
        pending = 0
    return slots


def slot_symbols(slots, windows):
    symbols = []
    for window in slots:
        symbols.extend([0] * WINDOW if window is None else windows[window])
    return symbols


def slip_symbols(symbols, slip, position=0):
    """Drop `slip` symbols once, starting at stream symbol `position`."""
    return symbols[:position] + symbols[position + slip:]


def pack_beats(symbols, cw_beats, cw_changes=None, count=0):
    """Whole beats of a symbol stream as (tdata, tlast).

    count is the beat count of the open codeword at the stream's start, and
    cw_changes maps a beat number to the CW_BEATS value in force from it on.
    """
    beats = []
    length = max(cw_beats, 1)
    for beat in range(len(symbols) // SYMBOLS_PER_BEAT):
        if cw_changes and beat in cw_changes:
            length = max(cw_changes[beat], 1)
        data = 0
        for i in range(SYMBOLS_PER_BEAT):
            data |= (symbols[SYMBOLS_PER_BEAT * beat + i] & 0xFFF) << (SYMBOL_BITS * i)
        count += 1
        last = count >= length
        if last:
            count = 0
        beats.append((data, int(last)))
    return beats


def completion_beats(delivered, cw_beats):
    """Erasure beats that close the open codeword after a lane reset."""
    length = max(cw_beats, 1)
    missing = (-delivered) % length
    return [(0, int(i == missing - 1)) for i in range(missing)]


@dataclass
class Segment:
    """Stream of one lane between two resets.

    first, last: window indices of the lane's run that reach the buffer.
    dropped: windows of first .. last that the buffer refused.
    slip, slip_position: a SLIP write and the stream symbol where it acts.
    end: None, "lane" or "core"; a reset that ends the segment after
    `delivered` beats of it were taken.
    """

    first: int
    last: int
    dropped: set = field(default_factory=set)
    slip: int = 0
    slip_position: int = 0
    end: str = None
    delivered: int = 0


def lane_beats(windows, segments, cw_beats=100):
    """Every beat the lane sends, in order, as (tdata, tlast)."""
    beats = []
    for segment in segments:
        slots = window_slots(segment.first, segment.last, segment.dropped, cw_beats)
        symbols = slip_symbols(slot_symbols(slots, windows), segment.slip, segment.slip_position)
        segment_beats = pack_beats(symbols, cw_beats)
        if segment.end is None:
            beats.extend(segment_beats)
            continue
        beats.extend(segment_beats[:segment.delivered])
        if segment.end == "lane":
            beats.extend(completion_beats(segment.delivered, cw_beats))
    return beats


def beat_word(beat):
    """Expected-beat file word: tdata in bits 59:0 and tlast in bit 63."""
    data, last = beat
    return data | (last << TLAST_BIT)


def unpack_beats(beats):
    symbols = []
    for data, _ in beats:
        symbols.extend((data >> (SYMBOL_BITS * i)) & 0xFFF for i in range(SYMBOLS_PER_BEAT))
    return symbols


def match_slots(symbols, windows, first, cw_beats):
    """Walk a received symbol stream by window slots without knowing the drops.

    Returns the slot list (window index or None for an erasure) and raises
    ValueError where the stream breaks the erasure rule.
    """
    modulus = codeword_windows(cw_beats)
    slots = []
    previous = first - 1
    erasures = 0
    for start in range(0, len(symbols) - WINDOW + 1, WINDOW):
        chunk = symbols[start:start + WINDOW]
        if chunk == windows.get(previous + 1):
            if erasures:
                raise ValueError(f"slot {len(slots)}: {erasures} erasures before the next window")
            previous += 1
            slots.append(previous)
            continue
        if not any(chunk):
            erasures += 1
            slots.append(None)
            continue
        candidate = previous + 1 + erasures
        while candidate in windows and windows[candidate] != chunk:
            candidate += modulus
        if candidate not in windows:
            raise ValueError(f"slot {len(slots)}: no window fits after window {previous}")
        previous = candidate
        erasures = 0
        slots.append(candidate)
    return slots
