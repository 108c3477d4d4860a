from dataclasses import dataclass, field

import numpy as np

from channel import MARKER_CODES

# TOP REGISTER BYTES
ID = 0x000
RESET_STATUS = 0x004
CONTROL = 0x010
MARKER_PERIOD = 0x014
MISSED_LIMIT = 0x018
ALIGN_STATUS = 0x01C
LEADS = 0x020
FIFO_EVENTS = 0x024

IDENTITY = 0x43444645
PAIRS = 4
SEARCH_WINDOW = 240

# The first symbol that a new search sees follows the deciding word index by an amount that
# rests on pipeline depths the specification leaves free. Cases keep every marker clear of it.
RESTART_OFFSET = 30
MARKER_CLEARANCE = 24

# A register write or a reset takes effect somewhere in this span around its action line.
EVENT_BEFORE = 64
EVENT_AFTER = 100

# With popping stopped, a lane overflows within its 280 entries whatever its lead was.
OVERFLOW_SURE = 400
OVERFLOW_LINE = 300


class CaseError(Exception):
    pass


class TopRegisters:
    def __init__(self):
        self.reset_status = 0b01
        self.reset_core()

    def reset_core(self):
        self.upstream_mode = 0
        self.align_enable = 1
        self.marker_period = 1024
        self.missed_limit = 3

    def write(self, byte, data):
        """Returns the alignment event that the write causes, if any."""
        if byte == RESET_STATUS:
            if data & 1:
                self.reset_status &= ~1
        elif byte == CONTROL:
            event = None
            enable = (data >> 1) & 1
            if enable != self.align_enable:
                event = ("enable", enable)
            elif data & 4 and enable:
                event = ("restart", 1)
            self.upstream_mode = data & 1
            self.align_enable = enable
            return event
        elif byte == MARKER_PERIOD:
            self.marker_period = max(data & 0xFFFF, 512)
            return ("period", self.marker_period)
        elif byte == MISSED_LIMIT:
            self.missed_limit = max(data & 0xF, 1)
            return ("limit", self.missed_limit)
        return None

    def read(self, byte):
        if byte == ID:
            return IDENTITY
        if byte == RESET_STATUS:
            return self.reset_status & 1
        if byte == CONTROL:
            return self.upstream_mode | self.align_enable << 1
        if byte == MARKER_PERIOD:
            return self.marker_period
        if byte == MISSED_LIMIT:
            return self.missed_limit
        # LEADS and FIFO_EVENTS come from the alignment walk after the run
        return 0


def marker_detections(codes, erasures):
    """detected[p][k] is true when symbols k-7 .. k of lane p form an unerased marker."""
    length = codes.shape[1]
    detected = np.zeros(codes.shape, dtype=bool)
    match = np.ones((codes.shape[0], length - 7), dtype=bool)
    for position, code in enumerate(MARKER_CODES):
        window = slice(position, length - 7 + position)
        match &= (codes[:, window] == code) & ~erasures[:, window]
    detected[:, 7:] = match
    return detected


@dataclass
class Segment:
    words: list
    end: int              # 0xffffff, 0xfffffe or 0xfffffd
    first: list           # symbol index of output 0 on each lane


@dataclass
class Alignment:
    segments: list = field(default_factory=list)
    searches: list = field(default_factory=list)      # (start, outcome, head, first detections)
    leads: list = field(default_factory=list)         # (head, leads)
    overflows: list = field(default_factory=list)     # line


class Aligner:
    """Search, hold and framer of the top, followed in word-index terms."""

    def __init__(self, codes, erasures, events, end):
        self.codes = codes
        self.erasures = erasures
        self.detected = marker_detections(codes, erasures)
        self.events = sorted(events, key=lambda event: event[0])
        self.end = end
        self.result = Alignment()
        self.period = 1024
        self.limit = 3

    # HELPERS
    def _first_detection(self, lane, start):
        hits = np.flatnonzero(self.detected[lane, max(start, 0):])
        return max(start, 0) + int(hits[0]) if len(hits) else None

    def _check_boundary(self, start, before, after):
        low, high = max(start - before, 0), max(min(start + after, self.end), 0)
        for lane in range(PAIRS):
            if self.detected[lane, low:high].any():
                raise CaseError(f"marker on lane {lane} near the start of a search at {start}")

    def _shown(self, lanes, expected):
        offset = expected * self.period - 1
        return all(lanes[lane] + offset < self.end and self.detected[lane, lanes[lane] + offset]
                   for lane in range(PAIRS))

    def _emit(self, lanes, count, end):
        count = max(min(count, self.end - max(lanes)), 0)
        words = []
        for index in range(count):
            expected, position = divmod(index + 1, self.period)
            marker = position == 0 and self._shown(lanes, expected)
            word = int(marker) << 20
            for lane in range(PAIRS):
                symbol = lanes[lane] + index
                word |= int(self.codes[lane, symbol]) << (4 * lane)
                word |= int(self.erasures[lane, symbol]) << (16 + lane)
            words.append(word)
        self.result.segments.append(Segment(words, end, list(lanes)))

    # SEARCH
    def _search(self, start, limit):
        first = [self._first_detection(lane, start + 7) for lane in range(PAIRS)]
        seen = [value for value in first if value is not None]
        if not seen or min(seen) >= limit:
            return None
        earliest = min(seen)
        for value in seen:
            if abs(value - earliest - SEARCH_WINDOW) <= 4:
                raise CaseError(f"marker at the end of the search window at {value}")
        complete = all(value is not None and value <= earliest + SEARCH_WINDOW for value in first)
        decision = max(first) if complete else earliest + SEARCH_WINDOW
        if limit < self.end and -EVENT_AFTER < decision - limit < EVENT_BEFORE:
            raise CaseError(f"search decision at {decision} too close to an event at {limit}")
        if decision >= limit:
            return None
        return ("accept" if complete else "discard", decision, first)

    # MAIN WALK
    def run(self):
        mode = "search"
        start = 0
        lanes = None
        missed = 0
        expected = 0
        pending = list(self.events)
        disabled_at = None

        while True:
            limit = pending[0][0] if pending else self.end

            if mode == "search":
                outcome = self._search(start, limit)
                if outcome is not None:
                    kind, decision, first = outcome
                    self.result.searches.append((start, kind, decision, first))
                    if kind == "accept":
                        lanes = [value + 1 for value in first]
                        self.result.leads.append((decision, [decision - value for value in first]))
                        mode = "aligned"
                        missed = 0
                        expected = 1
                    else:
                        start = decision + RESTART_OFFSET
                        self._check_boundary(start, MARKER_CLEARANCE, MARKER_CLEARANCE + 7)
                    continue

            elif mode == "aligned":
                head = max(lanes) - 1 + expected * self.period
                if head < limit:
                    missed = 0 if self._shown(lanes, expected) else missed + 1
                    if missed >= self.limit:
                        if limit < self.end and limit - head < EVENT_BEFORE:
                            raise CaseError(f"framer restart at {head} too close to an event")
                        self._emit(lanes, expected * self.period, 0xFFFFFF)
                        mode = "search"
                        start = head + RESTART_OFFSET
                        self._check_boundary(start, MARKER_CLEARANCE, MARKER_CLEARANCE + 7)
                    else:
                        expected += 1
                    continue

            # EVENT OR END
            if not pending:
                if mode == "aligned":
                    self._emit(lanes, self.end - max(lanes), 0xFFFFFD)
                return self.result
            line, kind, value = pending.pop(0)

            if kind == "period":
                self.period = value
                continue
            if kind == "limit":
                self.limit = value
                continue

            cuts = kind in ("reset", "restart") or (kind == "enable" and value == 0)
            if cuts and mode == "aligned":
                count = missed
                position = expected
                while max(lanes) - 1 + position * self.period <= line + EVENT_AFTER:
                    count = 0 if self._shown(lanes, position) else count + 1
                    if count >= self.limit:
                        raise CaseError(f"framer restart just after an event at {line}")
                    position += 1
                self._emit(lanes, line + EVENT_AFTER - max(lanes) + 1, 0xFFFFFE)

            if kind == "reset":
                self.period = 1024
                self.limit = 3
                if disabled_at is not None:
                    self._overflow(disabled_at, line)
                    disabled_at = None
                mode = "search"
                start = line + value + 16
                self._check_boundary(start, EVENT_BEFORE + 16 + value, EVENT_AFTER)
            elif kind == "enable" and value == 0:
                mode = "idle"
                disabled_at = line
            elif kind == "enable" or (kind == "restart" and mode != "idle"):
                if disabled_at is not None:
                    self._overflow(disabled_at, line)
                    disabled_at = None
                mode = "search"
                start = line + 16
                self._check_boundary(start, EVENT_BEFORE + 16, EVENT_AFTER)

    def _overflow(self, disabled, enabled):
        if enabled - disabled >= OVERFLOW_SURE:
            self.result.overflows.append(disabled + OVERFLOW_LINE)
        elif enabled - disabled > 200:
            raise CaseError("alignment disabled for a time that may or may not overflow")
