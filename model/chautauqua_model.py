import argparse
import os
import sys
from dataclasses import dataclass, field

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import crosstalk
import lane
import top
from crosstalk import Crosstalk
from lane import Lane
from top import Aligner, CaseError, TopRegisters

PAIRS = 4

# ACTION CODES
ACTION_NONE = 0
ACTION_CONFIG = 1
ACTION_CORE_RESET = 2
ACTION_CFG_RESET = 3
ACTION_READ = 4
ACTION_END = 5
ACTION_CONFIG_HELD = 6

# A register access completes within this many core cycles.
ACCESS_CYCLES = 32
# Margin around a read in which the value must not change.
READ_GUARD = 40

WINDOW_BYTES = 0x200
LANE_WINDOW = 1
CROSSTALK_WINDOW = 5


def lane_address(pair, word):
    return (LANE_WINDOW + pair) * WINDOW_BYTES + 4 * word


def crosstalk_address(word):
    return CROSSTALK_WINDOW * WINDOW_BYTES + 4 * word


@dataclass
class Stimulus:
    samples: np.ndarray      # [pair][2 * lines]
    valid: np.ndarray        # [pair][lines]
    upstream: np.ndarray     # [pair][lines]
    action: np.ndarray       # [lines]
    operand: np.ndarray      # [lines]

    @property
    def lines(self):
        return len(self.action)


@dataclass
class Run:
    codes: np.ndarray
    erasures: np.ndarray
    errors: np.ndarray
    unwrapped: np.ndarray
    valid: np.ndarray
    held: np.ndarray
    alignment: object
    reads: dict = field(default_factory=dict)        # group -> [(address, data)]
    lane_windows: list = field(default_factory=list)
    events: list = field(default_factory=list)
    estimates: np.ndarray = None                     # ec
    echo_active: np.ndarray = None
    window_valid: np.ndarray = None                  # wv
    echo_valid: np.ndarray = None                    # ev
    ffe_history: list = field(default_factory=list)  # (symbol, [pair][tap] coefficients)

    @property
    def windows(self):
        return [window for windows in self.lane_windows for window in windows]


class Chautauqua:
    def __init__(self, ffe_taps=16, final=False):
        self.ffe_taps = ffe_taps
        self.final = final
        self.lanes = [Lane(ffe_taps, final) for _ in range(PAIRS)]
        self.crosstalk = Crosstalk()
        self.top = TopRegisters()

    # REGISTER BUS
    def decode(self, address):
        window = (address >> 9) & 7
        word = (address >> 2) & 0x7F
        return window, word

    def write(self, address, data):
        window, word = self.decode(address)
        if window == 0:
            return self.top.write(address & 0x1FC, data)
        if window <= PAIRS:
            self.lanes[window - 1].write(word, data)
        elif window == CROSSTALK_WINDOW:
            self.crosstalk.write(word, data)
        return None

    def read(self, address):
        window, word = self.decode(address)
        if window == 0:
            return self.top.read(address & 0x1FC)
        if window <= PAIRS:
            return self.lanes[window - 1].read(word)
        if window == CROSSTALK_WINDOW:
            return self.crosstalk.read(word)
        return 0

    def last_change(self, address):
        window, word = self.decode(address)
        if 1 <= window <= PAIRS:
            return self.lanes[window - 1].last_change(word)
        if window == CROSSTALK_WINDOW:
            return self.crosstalk.last_change(word)
        return -(1 << 30)

    def core_reset(self):
        for unit in self.lanes:
            unit.reset()
        self.crosstalk.reset()
        self.top.reset_core()
        self.top.reset_status |= 1

    # RUN
    def run(self, stimulus, blocks, groups, timing=None):
        """blocks maps a config.hex line to its list of (address, data), groups maps a read
        group to its addresses.

        timing maps a block to one line offset per write. The files leave the cycle at which a
        write lands free, so a case is replayed with its writes moved to show that its expected
        output does not depend on it.
        """
        lines = stimulus.lines
        half = self.ffe_taps // 2
        pad = 32
        samples = np.zeros((PAIRS, 2 * (lines + pad)), dtype=np.int64)
        samples[:, 2 * pad :] = stimulus.samples
        samples[:, 2 * pad :] *= np.repeat(stimulus.valid, 2, axis=1)
        valid = np.zeros((PAIRS, lines + pad), dtype=bool)
        valid[:, pad:] = stimulus.valid
        upstream = np.zeros((PAIRS, lines + pad), dtype=np.int64)
        upstream[:, pad:] = stimulus.upstream
        even = stimulus.samples[:, 0::2] * stimulus.valid
        word_valid = stimulus.valid.copy()

        codes = np.zeros((PAIRS, lines), dtype=np.int64)
        erasures = np.ones((PAIRS, lines), dtype=bool)
        errors = np.zeros((PAIRS, lines), dtype=np.int64)
        unwrapped = np.zeros((PAIRS, lines), dtype=np.int64)
        dv = np.zeros((PAIRS, lines), dtype=bool)
        held = np.zeros((PAIRS, lines), dtype=bool)
        estimates = np.zeros((PAIRS, lines), dtype=np.int64)
        echo_active = np.zeros((PAIRS, lines), dtype=bool)
        wv = np.zeros((PAIRS, lines), dtype=bool)
        ev = np.zeros((PAIRS, lines), dtype=bool)
        ffe_history = []
        timing = timing or {}
        scheduled = {}         # line -> [(block, write)]

        events = []
        sticky = []            # (line, kind, lane mask)
        reads = {}
        outstanding = []       # (resolve line, read line, group)
        windows = [[] for _ in range(PAIRS)]
        taps_index = np.arange(self.ffe_taps)

        def apply(block, line, writes=None):
            for address, data in (blocks[block] if writes is None else writes):
                event = self.write(address, data)
                if event is not None:
                    events.append((line, *event))
                window, word = self.decode(address)
                if 1 <= window <= PAIRS and word == lane.STATUS and data & 4:
                    sticky.append((line, "clear", 1 << (window - 1)))
                if window == 0 and (address & 0x1FC) == top.FIFO_EVENTS and data & 0xF:
                    sticky.append((line, "clear", data & 0xF))

        def resolve(read_line, group):
            values = []
            for address in groups[group]:
                changed = self.last_change(address)
                if changed >= read_line - READ_GUARD:
                    raise CaseError(f"read of {address:03x} at line {read_line} is not stable "
                                    f"(changed at {changed})")
                values.append([address, self.read(address)])
            reads[group] = (read_line, values)

        apply(0, 0)
        end = lines
        for index in range(lines):
            action = int(stimulus.action[index])
            operand = int(stimulus.operand[index])

            # Reads finish before the next action or when their accesses are surely done.
            for entry in [entry for entry in outstanding if entry[0] <= index or action]:
                resolve(entry[1], entry[2])
                outstanding.remove(entry)

            # ACTIONS
            for block, write in scheduled.pop(index, []):
                apply(block, index, [write])
            if action in (ACTION_CONFIG, ACTION_CONFIG_HELD) and operand in timing:
                for write, offset in zip(blocks[operand], timing[operand]):
                    if offset:
                        scheduled.setdefault(index + offset, []).append((operand, write))
                    else:
                        apply(operand, index, [write])
            elif action in (ACTION_CONFIG, ACTION_CONFIG_HELD):
                apply(operand, index)
            elif action == ACTION_CORE_RESET:
                self.core_reset()
                samples[:, : 2 * (index + pad)] = 0
                valid[:, : index + pad] = False
                even[:, :index] = 0
                word_valid[:, :index] = False
                events.append((index, "reset", operand))
                sticky.append((index, "reset", 0xF))
                for pair, unit in enumerate(self.lanes):
                    windows[pair].extend(unit.windows)
            elif action == ACTION_CFG_RESET:
                self.top.reset_status = 0b01
            elif action == ACTION_READ:
                margin = READ_GUARD + ACCESS_CYCLES * len(groups[operand])
                outstanding.append((index + margin, index, operand))
            elif action == ACTION_END:
                end = index + 1

            # CROSSTALK CORRECTIONS
            corrections = [self.crosstalk.correct(victim, index, even, word_valid)
                           for victim in range(PAIRS)]

            # LANES
            base = 2 * (index + pad) + 1
            for pair, unit in enumerate(self.lanes):
                window = samples[pair, base - taps_index]
                filter_valid = bool(valid[pair, index + pad - half + 1 : index + pad + 1].all())
                correction, correction_valid, regressors = corrections[pair]
                echo_window = upstream[pair, index + pad - np.arange(lane.ECHO_TAPS)]
                symbol = unit.step(index, window, filter_valid, correction, correction_valid,
                                   echo_window, self.top.upstream_mode)
                codes[pair, index] = symbol.code
                erasures[pair, index] = symbol.erasure
                errors[pair, index] = symbol.error
                unwrapped[pair, index] = symbol.unwrapped
                dv[pair, index] = symbol.valid
                held[pair, index] = symbol.hold
                estimates[pair, index] = symbol.estimate
                echo_active[pair, index] = symbol.echo_active
                wv[pair, index] = symbol.window_valid
                ev[pair, index] = symbol.echo_valid
                self.crosstalk.adapt(pair, index, symbol.sign, symbol.exponent, symbol.hold,
                                     regressors)
            if self.final and index % 64 == 0:
                ffe_history.append((index, [unit.ffe >> 8 for unit in self.lanes]))
            if action == ACTION_END:
                break

        # DRAIN
        for pair, unit in enumerate(self.lanes):
            unit.settle(1 << 40)
            windows[pair].extend(unit.windows)
        for victim in range(PAIRS):
            self.crosstalk.settle(victim, 1 << 40)
        for _, read_line, group in outstanding:
            resolve(read_line, group)

        # TOP
        codes, erasures = codes[:, :end], erasures[:, :end]
        alignment = Aligner(codes, erasures, events, end).run()
        self._resolve_top(reads, groups, alignment, sticky, events)

        return Run(codes, erasures, errors[:, :end], unwrapped[:, :end], dv[:, :end],
                   held[:, :end], alignment, reads, windows, events, estimates[:, :end],
                   echo_active[:, :end], wv[:, :end], ev[:, :end], ffe_history)

    def _resolve_top(self, reads, groups, alignment, sticky, events):
        """Adds what the top model decides to the reads: LEADS, FIFO_EVENTS, lane overflow."""
        resets = [line for line, kind, _ in events if kind == "reset"]
        guard = 150
        for group, (read_line, values) in reads.items():
            for entry in values:
                address, _ = entry
                window, word = self.decode(address)
                if window == 0 and (address & 0x1FC) == top.LEADS:
                    last = max([line for line in resets if line < read_line], default=-1)
                    value = 0
                    for head, leads in alignment.leads:
                        if abs(head - read_line) < guard:
                            raise CaseError(f"LEADS read at {read_line} near a search at {head}")
                        if last < head < read_line:
                            value = sum(lead << (8 * lane_index)
                                        for lane_index, lead in enumerate(leads))
                    entry[1] = value
                overflow = window == 0 and (address & 0x1FC) == top.FIFO_EVENTS
                status = 1 <= window <= PAIRS and word == lane.STATUS
                if overflow or status:
                    mask = 0
                    history = sorted([(line, "overflow", 0xF) for line in alignment.overflows]
                                     + sticky)
                    for line, kind, lanes in history:
                        if line >= read_line:
                            break
                        if kind == "overflow":
                            if abs(line - read_line) < guard:
                                raise CaseError(f"status read at {read_line} near an overflow")
                            mask |= lanes
                        else:
                            mask &= ~lanes
                    if overflow:
                        entry[1] = (entry[1] & ~0xF) | mask
                    elif mask >> (window - 1) & 1:
                        entry[1] |= 4


# SELF-CHECK
def self_check():
    from fixedpoint import dfe_term, quantize_error, slice_input, unwrap, wrap

    failures = []
    count = [0]

    def expect(name, value, wanted):
        count[0] += 1
        if value != wanted:
            failures.append(f"{name}: {value} != {wanted}")

    # unwrap nearest to the reference
    expect("U(+1, 0)", unwrap(1, 0), 1)
    expect("U(-15, +17 lu)", unwrap(-15, 17 * 32), 17)
    expect("U(+15, -17 lu)", unwrap(15, -17 * 32), -17)
    expect("U(+15, 0)", unwrap(15, 0), 15)
    expect("U(-15, +1 lu)", unwrap(-15, 32), -15)
    expect("U(+13, -40 lu)", unwrap(13, -40 * 32), -51)
    expect("U(-1, 2047)", unwrap(-1, 2047), 63)
    expect("U(+15, -2048)", unwrap(15, -2048), -49)
    # ties: 32L - rho = +-512 keeps n = Q
    expect("U(+1, -15 lu)", unwrap(1, -15 * 32), 1)
    expect("U(-15, +1 lu) tie", unwrap(-15, 1 * 32), -15)

    # slicer and error
    expect("slice 0", slice_input(0)[1:], (8, 1, -32))
    expect("slice -1", slice_input(-1)[1:], (7, -1, 31))
    expect("slice +15 lu", slice_input(15 * 32)[1:], (15, 15, 0))
    expect("slice -15 lu - 0.25", slice_input(-15 * 32 - 8)[1:], (0, -15, -8))
    expect("slice +16 lu wraps", slice_input(16 * 32)[1:], (0, -15, -32))
    expect("slice +17 lu", slice_input(17 * 32 + 3)[1:], (0, -15, 3))
    encoding = [value for value in range(-512, 512)
                if slice_input(value)[3] != wrap(((~value >> 5) & 1) << 5 | value & 31, 6)]
    expect("error encoding {~w[5], w[4:0]}", encoding, [])
    expect("quantize 0", quantize_error(0), (0, 0))
    expect("quantize -1", quantize_error(-1), (-1, 0))
    expect("quantize 7", quantize_error(7), (1, 2))
    expect("quantize -32", quantize_error(-32), (-1, 5))

    # review case S1: b1 = 0.1, the previous symbol arrived as +17 lu
    b1 = round(0.1 * 512)
    previous_base = 17 * 32
    previous = slice_input(previous_base)
    expect("previous level", previous[2], -15)
    feedback = unwrap(previous[2], previous_base)
    expect("feedback", feedback, 17)
    current = 5 * 32 + round(0.1 * 17 * 32)
    decision = slice_input(wrap(current - dfe_term(b1, feedback), 12))
    expect("decision with unwrapped feedback", decision[2], 5)
    wrong = slice_input(wrap(current - dfe_term(b1, previous[2]), 12))
    expect("decision with wrapped feedback differs", wrong[2] != 5, True)

    # one symbol through a lane: zero taps except a unit main tap
    unit = Lane(16)
    unit.converged = True
    unit.ffe[7] = 1 << 18
    window = np.zeros(16, dtype=np.int64)
    window[7] = 4 * 7
    symbol = unit.step(0, window, True, 0, True, np.zeros(24, dtype=np.int64), 0)
    expect("lane level +7", symbol.code, 11)
    expect("lane error", symbol.error, 0)

    # ECHO ESTIMATE OF A KNOWN WINDOW
    silent = np.zeros(16, dtype=np.int64)
    unit = Lane(16, final=True)
    unit.tags = [True] * lane.ECHO_TAPS
    unit.echo[0] = 0x01234
    unit.echo[5] = -0x57F
    unit.echo[23] = 0x7FF00
    symbols = np.full(lane.ECHO_TAPS, 2, dtype=np.int64)
    symbols[0], symbols[5], symbols[23] = 3, 0, 1
    symbol = unit.step(0, silent, True, 0, True, symbols, 1)
    # 18 * 3 + (-6) * (-3) + 2047 * (-1) = -1975, floor(-1975 / 8) = -247
    expect("echo estimate", symbol.estimate, -247)
    expect("echo estimate sliced", (symbol.code, symbol.error), (4, -23))
    unit = Lane(16, final=True)
    unit.tags = [True] * lane.ECHO_TAPS
    unit.echo[:] = 0x7FF00
    symbol = unit.step(0, silent, True, 0, True, np.full(lane.ECHO_TAPS, 3), 1)
    expect("echo estimate wraps at 12 bits", symbol.estimate, 18423 - 16384)

    # ONE ECHO TAP UPDATE
    def update(step, value, error):
        unit = Lane(16, final=True)
        unit.converged = True
        unit.adapt_enable = 1
        unit.echo_step = step
        unit.echo_enable = 1 << 3
        unit.tags = [True] * lane.ECHO_TAPS
        unit.window_valid = [True] * lane.DFE_TAPS
        symbols = np.full(lane.ECHO_TAPS, 2, dtype=np.int64)
        symbols[3] = (value + 3) // 2
        symbol = unit.step(0, silent, True, 5 * 32 + error, True, symbols, 1)
        unit.settle(lane.ECHO_DELAY - 1)
        early = int(unit.echo[3])
        unit.settle(lane.ECHO_DELAY)
        others = int(np.abs(unit.echo).sum() - abs(unit.echo[3]))
        return symbol.error, early, int(unit.echo[3]), others

    expect("echo update, step 2, +3, e = +7", update(2, 3, 7), (7, 0, -3, 0))
    expect("echo update, step 2, -1, e = -7", update(2, -1, -7), (-7, 0, -1, 0))
    expect("echo update, step 8, +3, e = +7", update(8, 3, 7), (7, 0, 0, 0))
    expect("echo update, step 8, -3, e = +7", update(8, -3, 7), (7, 0, 1, 0))
    expect("echo update, step 8, -3, e = -20", update(8, -3, -20), (-20, 0, -1, 0))

    # MIXED WINDOWS: RISE, FALL, RE-RISE BEFORE THE WINDOW REFILLED
    unit = Lane(16, final=True)
    unit.echo[0] = 64 << 8
    mode = np.zeros(300, dtype=bool)
    mode[30:100] = True
    mode[130:200] = True
    mode[210:] = True
    trace = [unit.step(index, silent, True, 0, True, np.full(lane.ECHO_TAPS, 3), int(mode[index]))
             for index in range(300)]
    valid = [symbol.window_valid for symbol in trace]
    estimate = [symbol.estimate for symbol in trace]
    decided = [symbol.valid for symbol in trace]

    def erased(first, last):
        return [index for index in range(first, last) if not valid[index]]

    expect("rise at 30: window erased", erased(0, 60), list(range(30, 53)))
    expect("rise at 30: first estimate", (estimate[52], estimate[53]), (0, 24))
    expect("rise at 30: decisions erased", [index for index in range(10, 60) if not decided[index]],
           list(range(30, 57)))
    expect("fall at 100: window erased", erased(60, 130), list(range(100, 123)))
    expect("fall at 100: no estimate after", max(estimate[100:153]), 0)
    expect("fall at 200, re-rise at 210: window erased", erased(160, 300), list(range(200, 233)))
    expect("re-rise at 210: first estimate", (max(estimate[200:233]), estimate[233]), (0, 24))

    for failure in failures:
        print("FAIL", failure)
    print(f"{count[0] - len(failures)} passed, {len(failures)} failed")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="run the arithmetic self-check")
    parser.add_argument("case", nargs="*", help="case folders to replay against their files")
    arguments = parser.parse_args()
    status = 0
    if arguments.check:
        status |= not self_check()
    if arguments.case:
        from make_cases import replay
        for folder in arguments.case:
            if os.path.isdir(folder):
                status |= not replay(folder)
    sys.exit(status)


if __name__ == "__main__":
    main()
