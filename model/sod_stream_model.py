"""One lane's LLR stream at the quad's port, from its windows and events."""

from dataclasses import dataclass, field

WINDOW = 32
SYMBOLS_PER_BEAT = 5
SYMBOL_BITS = 12
TLAST_BIT = 63


def codeword_symbols(cw_beats):
    """Symbols in one codeword, 5N: the modulus of every skip."""
    return SYMBOLS_PER_BEAT * max(cw_beats, 1)


def stream_symbols(windows, first, last, dropped, cw_beats, slip=0, slip_position=0, gaps=None):
    """A lane's symbols on the port, erasures included, from its windows first .. last.

    A window in `dropped` found no slot. After k windows dropped in a row the
    lane skips (-32k) mod 5N symbols from the first symbol of the next admitted
    window on. Where that skip is not zero, a gap that falls inside a beat ends
    that beat with erasures (zero) in its last one to four places, and the skip
    grows by those places, modulo 5N. Where it is zero (32k whole codewords),
    the stream goes on at the next window's first symbol with no erasure. A
    skip that runs up to a later gap takes in that gap's count, modulo 5N, and
    sends no erasure. Drops after the last admitted window leave nothing.

    slip drops that many of the lane's symbols once, the first of them the one
    that would have gone to port place slip_position; it never drops an erasure.
    gaps, a list, receives (place, pads, dropped windows, skip) for each gap
    that reaches the port in a beat: skips that run into a later gap add to it.
    """
    period = codeword_symbols(cw_beats)
    out = []
    skip = 0
    run = 0
    gap_open = False
    slip_left = 0
    slip_armed = slip > 0
    for window in range(first, last + 1):
        if window in dropped:
            run += 1
            continue
        if run and gap_open:
            skip = (skip - WINDOW * run) % period
            if gaps is not None:
                place, pads, count, _ = gaps[-1]
                gaps[-1] = (place, pads, count + run, skip)
        elif run:
            pads = (-len(out)) % SYMBOLS_PER_BEAT if (-WINDOW * run) % period else 0
            skip = (pads - WINDOW * run) % period
            if gaps is not None:
                gaps.append((len(out), pads, run, skip))
            out.extend([0] * pads)
            gap_open = True
        run = 0
        for value in windows[window]:
            if slip_armed and len(out) == slip_position:
                slip_left = slip
                slip_armed = False
            if slip_left:
                slip_left -= 1
                continue
            if skip:
                skip -= 1
                continue
            out.append(value)
            gap_open = False
    return out


def slot_symbols(slots, windows):
    """Symbols of the windows in `slots` in order, None standing for 32 zeros."""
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
        symbols = stream_symbols(windows, segment.first, segment.last, segment.dropped, cw_beats,
                                 segment.slip, segment.slip_position)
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


def expected_symbol(windows, sequence):
    """Symbol `sequence` of the lane's stream (32 n + m for offset m of window n), or None."""
    window = windows.get(sequence // WINDOW)
    return None if window is None else window[sequence % WINDOW]


class StreamWalk:
    """The bench's walk of one lane's received symbols, without knowing the drops.

    A gap can only fall at a window boundary, since windows are dropped whole.
    At a boundary the walk goes on in order if the next `lookahead` symbols
    follow; otherwise the rest of the beat must hold erasures and the stream
    must go on at a sequence number q' with q' - q congruent to those erasures
    modulo 5N, q' - q at least one window, and the skip below 5N (q' - q mod 32
    below 5N where 5N is under one window). The smallest such q' that the
    symbols follow is taken. Failing that, a gap inside a beat may carry no
    erasures if q' - q is whole windows and whole codewords. The lookahead may itself cross later boundaries,
    with up to `depth` further gaps, or stop at one once `min_match` real
    symbols have matched.
    """

    def __init__(self, symbols, windows, cw_beats, lookahead=40, depth=8, min_match=20):
        self.symbols = symbols
        self.windows = windows
        self.period = codeword_symbols(cw_beats)
        self.end = WINDOW * (max(windows) + 1)
        self.lookahead = lookahead
        self.depth = depth
        self.min_match = min_match

    def expected(self, sequence):
        return expected_symbol(self.windows, sequence)

    def follows(self, index, sequence, left, depth, matched=0):
        """symbols[index:index + left] follow from `sequence`, with gaps at later boundaries.

        Where the depth runs out at a boundary, `min_match` real symbols matched decide.
        """
        while left > 0 and sequence < self.end:
            if self.symbols[index] != self.expected(sequence):
                return False
            index += 1
            sequence += 1
            left -= 1
            matched += 1
            if sequence % WINDOW == 0:
                break
        if left <= 0 or sequence >= self.end:
            return True
        if self.follows(index, sequence, left, depth, matched):
            return True
        if depth == 0:
            return matched >= self.min_match
        return self.gap(index, sequence, left, depth - 1, matched) is not None

    def gap(self, index, sequence, left, depth, matched=0):
        """(sequence number after a gap at `sequence`, erasures), or None; symbols[index] is at port place index."""
        pads = (-index) % SYMBOLS_PER_BEAT
        if not any(self.symbols[index:index + min(pads, left)]):
            if left <= pads:
                return sequence + pads, pads
            candidate = sequence + pads + self.period
            while candidate < self.end:
                jump = candidate - sequence
                if jump >= WINDOW and jump % WINDOW < self.period and \
                        self.follows(index + pads, candidate, left - pads, depth, matched):
                    return candidate, pads
                candidate += self.period
        if not pads:
            return None

        # whole codewords dropped: no erasures, the next window's first symbol
        candidate = sequence + self.period
        while candidate < self.end:
            if (candidate - sequence) % WINDOW == 0 and self.follows(index, candidate, left, depth, matched):
                return candidate, 0
            candidate += self.period
        return None

    def walk(self, first):
        """Gaps as (place, sequence before, sequence after, erasures); ValueError where the rule breaks."""
        gaps = []
        sequence = WINDOW * first
        place = 0
        decided = True
        while place < len(self.symbols) and sequence < self.end:
            if sequence % WINDOW == 0 and not decided:
                left = min(self.lookahead, len(self.symbols) - place)
                target, pads = sequence, 0
                if not self.follows(place, sequence, left, self.depth):
                    found = self.gap(place, sequence, left, self.depth)
                    # a window that itself goes on in order is taken, so that
                    # the break is reported where it happens
                    if found is not None:
                        target, pads = found
                    elif not self.follows(place, sequence, min(left, WINDOW), 0):
                        raise ValueError(f"place {place}: no gap after symbol {sequence - 1} fits the skip rule")
                if target != sequence:
                    gaps.append((place, sequence, target, pads))
                    place += pads
                    sequence = target
                    decided = True
                    continue
            if self.expected(sequence) != self.symbols[place]:
                raise ValueError(f"place {place}: symbol {sequence} expected {self.expected(sequence)}, "
                                 f"got {self.symbols[place]}")
            sequence += 1
            place += 1
            decided = False
        return gaps


def match_stream(symbols, windows, first, cw_beats, lookahead=40):
    """Walk a received symbol stream from window `first` the way the bench does (StreamWalk)."""
    return StreamWalk(symbols, windows, cw_beats, lookahead).walk(first)
