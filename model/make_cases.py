import argparse
import os
import sys
import time
from dataclasses import dataclass, replace
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import crosstalk
import lane
import top
from channel import MARKER_CODES, Channel, ChannelSettings
from chautauqua_model import (ACCESS_CYCLES, ACTION_CFG_RESET, ACTION_CONFIG,
                              ACTION_CONFIG_HELD, ACTION_CORE_RESET, ACTION_END, ACTION_READ,
                              READ_GUARD, Chautauqua, Stimulus, crosstalk_address, lane_address)
from top import CaseError
from training import train

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
# The final revision's cases live in the patched copy of the tree, never over
# the base revision's.
FINAL_CASES = Path(__file__).resolve().parent.parent / "build" / "final" / "tree" / "tests" / "cases"
# The final lane pays for its echo canceller with a shorter FFE.
BASE_FFE_TAPS = 20
FINAL_FFE_TAPS = 12
FFE_TAPS = BASE_FFE_TAPS
PAIRS = 4
ALL_PAIRS = tuple(range(PAIRS))
LEAD_IN = 64
TAIL = 120
TRAINING_WORDS = 3000
BLOCK_END = (0xFFF, 0xFFFFFFFF)

# A write lands within MODE_LANDING lines of its action and its mixed windows end 23 words
# later. The FFE windows stay invalid for FFE_TAPS / 2 - 1 words after a gap.
MODE_LANDING = 64
MODE_SETTLE = lane.ECHO_TAPS - 1 - (FFE_TAPS // 2 - 1)


def set_revision(final):
    """FFE length and mode settling time of the revision that is written."""
    global FFE_TAPS, MODE_SETTLE
    FFE_TAPS = FINAL_FFE_TAPS if final else BASE_FFE_TAPS
    MODE_SETTLE = lane.ECHO_TAPS - 1 - (FFE_TAPS // 2 - 1)
END_CODES = {0xFFFFFF: "new search", 0xFFFFFE: "cut short", 0xFFFFFD: "end of stimulus"}
ECHO_GAIN = 0.145


@dataclass
class Tuning:
    period: int = 512
    missed_limit: int = 3
    ffe_step: int = 6
    dfe_step: int = 6
    crosstalk_step: int = 6
    adapt: bool = True
    erase_threshold: int = 20
    monitor_window: int = 7
    monitor_low: int = 0
    monitor_high: int = 0
    echo_step: int = 8
    echo_enable: int = 0xFFFFFF
    upstream_mode: bool = False
    starting_echo: tuple = ()        # lanes whose echo taps block 0 writes


def per_lane(value, pair):
    return value[pair] if isinstance(value, (list, tuple)) else value


class CaseBuilder:
    def __init__(self, name, lines, settings, seed, tuning=None, final=False, strict=False):
        """strict holds the case to the access bound between actions and keeps stray markers
        off the real ones. The earlier cases predate both rules."""
        self.name = name
        self.lines = lines
        self.settings = settings
        self.tuning = tuning or Tuning()
        self.final = final
        self.rng = np.random.default_rng(seed)
        self.channel = Channel(settings)

        # INITIAL COEFFICIENTS
        self.fit = self._train()
        self.delay = [fit["delay"] for fit in self.fit]
        self.skew = [delay - self.delay[0] for delay in self.delay]
        if not self.tuning.monitor_high:
            error = max(fit["error"] for fit in self.fit)
            typical = 0.8 * 32 * error * (1 << self.tuning.monitor_window)
            self.tuning.monitor_high = int(4 * typical)

        # STIMULUS ARRAYS
        self.valid = np.ones((PAIRS, lines), dtype=bool)
        self.valid[:, :LEAD_IN] = False
        self.noise = np.full((PAIRS, lines), settings.noise)
        self.action = np.zeros(lines, dtype=np.int64)
        self.operand = np.zeros(lines, dtype=np.int64)
        self.upstream = self.rng.integers(0, 4, size=(PAIRS, lines))
        self.transmitting = np.full((PAIRS, lines), self.tuning.upstream_mode)
        self.echo_reads = self.tuning.upstream_mode
        self.timing_blocks = []
        self.mode = int(self.tuning.upstream_mode)
        self.strict = strict

        # TRANSMIT DATA
        self.first = -(max(self.delay) + 64)
        self.data = self.rng.integers(0, 16, size=(PAIRS, lines - self.first))
        self.markers = []
        self.false_markers = set()
        self.check = None

        # CONFIGURATION AND READS
        self.config = []
        self.blocks = {}
        self.groups = {}
        self.add_block(self.initial_config())

    # TRAINING
    def _train(self):
        rng = np.random.default_rng(self.rng.integers(1 << 31))
        first = -200
        codes = rng.integers(0, 16, size=(PAIRS, TRAINING_WORDS - first))
        sent, unwrapped = zip(*[self.channel.precode(row) for row in codes])
        noise = np.full((PAIRS, TRAINING_WORDS), self.settings.noise)
        upstream = rng.integers(0, 4, size=(PAIRS, TRAINING_WORDS))
        samples = self.channel.receive(sent, first, TRAINING_WORDS, upstream, noise, rng)
        delays = [[int(self.channel.pair_delay(p)) + step for step in range(-1, 6)]
                  for p in range(PAIRS)]
        words = np.arange(200, TRAINING_WORDS - 40)
        dfe = list(self.settings.residual) + [0.0] * (4 - len(self.settings.residual))
        echo = 2 * upstream - 3 if self.settings.echo else None
        return train(samples, lambda pair, index: unwrapped[pair][np.asarray(index) - first],
                     FFE_TAPS, delays, words, dfe, echo=echo)

    def initial_config(self):
        tuning = self.tuning
        writes = []
        if tuning.period != 1024:
            writes.append((top.MARKER_PERIOD, tuning.period))
        if tuning.missed_limit != 3:
            writes.append((top.MISSED_LIMIT, tuning.missed_limit))
        writes.append((top.RESET_STATUS, 1))
        control = (int(tuning.adapt) | tuning.ffe_step << 4 | tuning.dfe_step << 8
                   | tuning.echo_step << 12)
        for pair, fit in enumerate(self.fit):
            writes.append((lane_address(pair, lane.CONTROL), control))
            writes.append((lane_address(pair, lane.ERASE_THRESHOLD), tuning.erase_threshold))
            writes.append((lane_address(pair, lane.MONITOR_WINDOW), tuning.monitor_window))
            low, high = per_lane(tuning.monitor_low, pair), per_lane(tuning.monitor_high, pair)
            if low:
                writes.append((lane_address(pair, lane.MONITOR_LOW), low))
            writes.append((lane_address(pair, lane.MONITOR_HIGH), high))
            for tap, value in enumerate(fit["ffe"]):
                coefficient = int(np.clip(round(value * 1024), -2048, 2047))
                if coefficient:
                    writes.append((lane_address(pair, lane.FFE_TAP + tap), coefficient << 8))
            for tap, value in enumerate(fit["dfe"]):
                coefficient = int(np.clip(round(value * 512), -512, 511))
                if coefficient:
                    writes.append((lane_address(pair, lane.DFE_TAP + tap), coefficient << 10))
            if pair in tuning.starting_echo:
                writes += [(lane_address(pair, lane.ECHO_TAP + tap), value)
                           for tap, value in enumerate(self.echo_taps(pair)) if value]
        writes.append((crosstalk_address(crosstalk.CONTROL),
                       int(tuning.adapt) | tuning.crosstalk_step << 4))
        for victim, fit in enumerate(self.fit):
            for position in range(3):
                number = 3 * victim + position
                if fit["codes"][position] != 3:
                    writes.append((crosstalk_address(crosstalk.OFFSET + number),
                                   fit["codes"][position]))
                for tap, value in enumerate(fit["crosstalk"][position]):
                    coefficient = int(np.clip(round(value * 4096), -2048, 2047))
                    if coefficient:
                        writes.append((crosstalk_address(crosstalk.TAP + 4 * number + tap),
                                       coefficient << 8))
        if tuning.echo_enable != 0xFFFFFF:
            writes += [(lane_address(pair, lane.ECHO_ENABLE), tuning.echo_enable)
                       for pair in range(PAIRS)]
        if tuning.upstream_mode:
            writes.append((top.CONTROL, 0b011))
        return writes

    def echo_taps(self, pair):
        """Accumulator values of the echo taps of the fit."""
        return [int(np.clip(round(value * 256), -2048, 2047)) << 8
                for value in self.fit[pair]["echo"]]

    def initial_tap(self, address):
        for written, data in self.blocks[0]:
            if written == address:
                return data
        return 0

    # CONFIGURATION BLOCKS
    def add_block(self, writes):
        start = len(self.config)
        self.blocks[start] = [(address, data & 0xFFFFFFFF) for address, data in writes]
        self.config.extend(self.blocks[start])
        self.config.append(BLOCK_END)
        return start

    # STIMULUS EDITS
    def put_action(self, line, code, operand=0):
        if self.action[line]:
            raise CaseError(f"two actions on line {line}")
        self.action[line] = code
        self.operand[line] = operand
        self.valid[:, line] = False

    def configure(self, line, writes, held=False):
        start = self.add_block(writes)
        self.put_action(line, ACTION_CONFIG_HELD if held else ACTION_CONFIG, start)
        return start

    def set_mode(self, line, *modes, writes=()):
        """Writes upstream_mode once for each value given, in one block after the writes given.

        The files leave free the cycle at which a write lands, so the gap must cover every
        window that the writes can make mixed.
        """
        count = len(writes) + len(modes)
        settle = max(MODE_LANDING, ACCESS_CYCLES * count) + MODE_SETTLE
        if self.valid[:, line : line + settle].any():
            raise CaseError(f"upstream_mode write at {line} needs a gap of {settle} words")
        start = self.configure(line, list(writes) + [(top.CONTROL, 0b010 | mode)
                                                     for mode in modes])
        self.timing_blocks.append(start)
        self.mode = modes[-1]
        return start

    def restart(self, line):
        """Restarts the alignment search, so that the decoder stream stops until the next
        accepted markers."""
        self.configure(line, [(top.CONTROL, 0b110 | self.mode)])

    def check_spacing(self):
        """Every action's accesses may take ACCESS_CYCLES each before the next action."""
        lines = np.flatnonzero(self.action)
        for line, following in zip(lines[:-1], lines[1:]):
            code = int(self.action[line])
            operand = int(self.operand[line])
            if code == ACTION_CONFIG:
                count = len(self.blocks[operand])
            elif code == ACTION_READ:
                count = len(self.groups[operand])
            else:
                continue
            if following - line < ACCESS_CYCLES * count and self.action[following] != ACTION_END:
                raise CaseError(f"{count} accesses at line {line} reach the action at {following}")

    def read(self, line, group, addresses):
        self.groups[group] = list(addresses)
        self.put_action(line, ACTION_READ, group)

    def gap(self, pairs, start, length):
        for pair in pairs:
            self.valid[pair, start : start + length] = False

    def finish(self, last_valid):
        """Ends traffic after last_valid, reads every tap and ends the stimulus."""
        self.valid[:, last_valid:] = False
        self.read(last_valid + 80, 0, self.final_reads())
        self.put_action(self.lines - 1, ACTION_END)

    def final_reads(self):
        addresses = []
        for pair in range(PAIRS):
            addresses += [lane_address(pair, lane.FFE_TAP + tap) for tap in range(FFE_TAPS)]
            addresses += [lane_address(pair, lane.DFE_TAP + tap) for tap in range(4)]
            addresses += [lane_address(pair, lane.STATUS), lane_address(pair, lane.MONITOR_SUM)]
        addresses += [crosstalk_address(crosstalk.TAP + tap) for tap in range(48)]
        addresses += [top.LEADS, top.FIFO_EVENTS]
        if self.echo_reads:
            addresses += [lane_address(pair, lane.ECHO_TAP + tap) for pair in range(PAIRS)
                          for tap in range(lane.ECHO_TAPS)]
        return addresses

    # MARKERS
    def transmit(self, pair, word):
        return word - self.delay[pair] - self.first

    def place_markers(self, first, last=None):
        """Markers on every pair; first is the word of the eighth symbol on lane 0."""
        last = self.lines if last is None else last
        position = first
        while position < last:
            self.markers.append(position)
            self.write_marker(range(PAIRS), position)
            position += self.tuning.period

    def write_marker(self, pairs, word):
        """word is the eighth symbol on lane 0; other lanes follow at their own skew."""
        index = self.transmit(0, word)
        for pair in pairs:
            self.data[pair, index - 7 : index + 1] = MARKER_CODES
            if self.data[pair, index - 8] == 15:
                self.data[pair, index - 8] = 3
            # A run of 0, 15 after the marker would make a stray marker that overlaps it, and
            # the stray marker's removal would break this one.
            if self.strict and self.data[pair, index + 1] == 0:
                self.data[pair, index + 1] = 1

    def false_marker(self, pair, word):
        """word is the eighth symbol on that lane."""
        index = self.transmit(pair, word)
        self.false_markers.add((pair, index))
        self.data[pair, index - 7 : index + 1] = MARKER_CODES
        if self.data[pair, index - 8] == 15:
            self.data[pair, index - 8] = 3

    def drop_marker(self, pair, word):
        index = self.transmit(0, word)
        self.data[pair, index - 7 : index + 1] = self.rng.integers(1, 15, size=8)

    def marker_word(self, period, pair=0):
        return self.markers[period] + self.skew[pair]

    # BUILD
    def stimulus(self):
        self._remove_stray_markers()
        sent = [self.channel.precode(row)[0] for row in self.data]
        samples = self.channel.receive(sent, self.first, self.lines, self.upstream, self.noise,
                                       self.rng, self.transmitting)
        return Stimulus(samples, self.valid.copy(), self.upstream.copy(), self.action.copy(),
                        self.operand.copy())

    def _remove_stray_markers(self):
        wanted = set()
        for word in self.markers:
            wanted.add(self.transmit(0, word))
        for pair in range(PAIRS):
            row = self.data[pair]
            match = np.ones(len(row) - 7, dtype=bool)
            for position, code in enumerate(MARKER_CODES):
                match &= row[position : len(row) - 7 + position] == code
            for start in np.flatnonzero(match):
                if start + 7 not in wanted and (pair, start + 7) not in self.false_markers:
                    row[start + 3] = 7

    def run(self):
        if self.strict:
            self.check_spacing()
        stimulus = self.stimulus()
        model = Chautauqua(FFE_TAPS, self.final)
        self.result = model.run(stimulus, self.blocks, self.groups)
        self.stimulus_data = stimulus
        if self.check:
            self.check(self.result)
        return self.result

    # REPORT
    def report(self):
        result = self.result
        lines = []
        valid = result.valid
        checked = errors = 0
        for pair in range(PAIRS):
            words = np.arange(result.codes.shape[1])
            index = words - self.delay[pair] - self.first
            sent = self.data[pair, np.clip(index, 0, self.data.shape[1] - 1)]
            mask = ~result.erasures[pair] & (index >= 0)
            checked += int(mask.sum())
            errors += int((result.codes[pair][mask] != sent[mask]).sum())
        lines.append(f"decoded {checked} unerased symbols, {errors} differ from the data sent")
        large = np.abs(result.unwrapped[valid]) > 16
        lines.append(f"|D| > 16 on {large.mean():.1%} of valid symbols, "
                     f"erased {result.erasures.mean():.1%} of all symbols")
        levels = 2 * result.codes - 15
        far = np.abs(result.unwrapped[:, :-1] - levels[:, :-1]) >= 32
        lines.append(f"previous decision unwrapped away from its level for "
                     f"{int((far & valid[:, 1:]).sum())} valid symbols")
        lines.append("offsets " + " ".join(str(4 * code - 12) for fit in self.fit
                                           for code in fit["codes"])
                     + "; skew " + " ".join(str(value) for value in self.skew)
                     + "; fit error " + " ".join(f"{fit['error']:.3f}" for fit in self.fit))
        for start, kind, decision, first in result.alignment.searches:
            lines.append(f"search from {start}: {kind} at {decision}, first markers {first}")
        for segment in result.alignment.segments:
            sent = [first - self.delay[pair] for pair, first in enumerate(segment.first)]
            state = "aligned" if len(set(sent)) == 1 else "misaligned"
            markers = sum(1 for word in segment.words if word >> 20 & 1)
            lines.append(f"segment of {len(segment.words)} words, {state}, {markers} markers, "
                         f"ends by {END_CODES[segment.end]}")
        sums = {}
        for index, total, frozen, converged in result.windows:
            sums.setdefault((frozen, converged), []).append(total)
        for state, totals in sorted(sums.items()):
            lines.append(f"monitor windows frozen={int(state[0])} converged={int(state[1])}: "
                         f"{len(totals)}, sums {min(totals)} to {max(totals)}")
        if self.final:
            lines += self.echo_report()
        return lines

    def echo_at_slicer(self):
        """The channel's echo after the FFE coefficients in use, in lu, by pair and symbol."""
        result = self.result
        echo = self.channel.echo_signal
        length = result.codes.shape[1]
        echo_slicer = np.zeros((PAIRS, length))
        history = result.ffe_history
        for number, (index, coefficients) in enumerate(history):
            end = history[number + 1][0] if number + 1 < len(history) else length
            words = np.arange(index, min(end, length))
            window = 2 * words[:, None] + 1 - np.arange(FFE_TAPS)[None, :]
            for pair in range(PAIRS):
                samples = np.where(window >= 0, echo[pair][np.maximum(window, 0)], 0.0)
                echo_slicer[pair, words] = samples @ coefficients[pair] / 1024.0
        return echo_slicer

    def echo_report(self, span=500):
        result = self.result
        active = result.echo_active
        mixed = ", ".join(f"{first}-{last}" for first, last in runs(~result.echo_valid[0]))
        stale = int(((result.estimates != 0) & ~active).sum())
        lines = [f"estimate active on {active.mean():.1%} of symbols, nonzero outside an active "
                 f"window on {stale}; mixed windows on lane 0: {mixed or 'none'}"]
        spread = {start: [1 + 11 * number for number in range(len(self.blocks[start]))]
                  for start in self.timing_blocks if len(self.blocks[start]) > 1}
        if spread:
            variant = Chautauqua(FFE_TAPS, self.final).run(self.stimulus_data, self.blocks,
                                                           self.groups, spread)
            mixed = ", ".join(f"{first}-{last}" for first, last in runs(~variant.echo_valid[0]))
            lines.append(f"with the writes of a block 11 lines apart: mixed windows on lane 0: "
                         f"{mixed}")
        if not self.settings.echo:
            return lines
        echo = self.echo_at_slicer()
        residual = echo + result.estimates / 32.0
        error = result.errors / 32.0
        valid = result.valid & self.transmitting[:, : echo.shape[1]]
        start = int(np.flatnonzero(valid.any(axis=0))[0]) if valid.any() else 0
        fit = np.sqrt(5.0 * np.mean([np.sum(fit["echo"] ** 2) for fit in self.fit]))
        lines.append(f"echo at the slicer {rms(echo, valid):.3f} lu rms (fit {fit:.3f})")
        if (result.valid & ~valid).any():
            lines.append(f"slicer error {rms(error, result.valid & ~valid):.3f} lu rms "
                         f"without echo")
        lines.append(f"by {span} symbols from {start}: residual echo, slicer error (lu rms)")
        for first in range(start, echo.shape[1], span):
            part = valid.copy()
            part[:, :first] = False
            part[:, first + span :] = False
            if part.sum() > span:
                lines.append(f"    {first:5d}  {rms(residual, part):.3f}  {rms(error, part):.3f}")
        return lines

    # FILES
    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        stimulus = self.stimulus_data
        result = self.result
        expected = []
        for segment in result.alignment.segments:
            expected += segment.words + [segment.end]
        taps = []
        for group in sorted(result.reads):
            _, values = result.reads[group]
            taps += [(group, address, data) for address, data in values]

        with open(folder / "stimulus.hex", "w") as handle:
            for line in range(stimulus.lines):
                handle.write(f"{encode_line(stimulus, line):020x}\n")
        with open(folder / "config.hex", "w") as handle:
            for address, data in self.config:
                handle.write(f"{address:03x}{data:08x}\n")
        with open(folder / "expected.hex", "w") as handle:
            for word in expected:
                handle.write(f"{word:06x}\n")
        with open(folder / "taps.hex", "w") as handle:
            for group, address, data in taps:
                handle.write(f"{group:01x}{address:03x}{data & 0xFFFFFFFF:08x}\n")
        meta = [stimulus.lines, len(self.config), len(expected), len(taps), self.tuning.period,
                FFE_TAPS, int(self.final), 0]
        with open(folder / "meta.hex", "w") as handle:
            for value in meta:
                handle.write(f"{value:08x}\n")


def encode_line(stimulus, line):
    value = 0
    action = int(stimulus.action[line])
    if action:
        value = int(stimulus.operand[line]) & 0xFFFF
    else:
        for pair in range(PAIRS):
            low = int(stimulus.samples[pair, 2 * line]) & 0xFF
            high = int(stimulus.samples[pair, 2 * line + 1]) & 0xFF
            value |= (low | high << 8) << (16 * pair)
    for pair in range(PAIRS):
        value |= int(stimulus.valid[pair, line]) << (64 + pair)
        value |= int(stimulus.upstream[pair, line]) << (68 + 2 * pair)
    return value | action << 76


def runs(flags):
    """First and last index of every run of true flags."""
    edges = np.flatnonzero(np.diff(np.concatenate(([0], flags.astype(int), [0]))))
    return [(int(first), int(last) - 1) for first, last in zip(edges[0::2], edges[1::2])]


def rms(values, mask):
    return float(np.sqrt(np.mean(values[mask] ** 2))) if mask.any() else float("nan")


# REPLAY FROM FILES
def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def load(folder):
    folder = Path(folder)
    meta = read_hex(folder / "meta.hex")
    lines = read_hex(folder / "stimulus.hex")
    samples = np.zeros((PAIRS, 2 * len(lines)), dtype=np.int64)
    valid = np.zeros((PAIRS, len(lines)), dtype=bool)
    upstream = np.zeros((PAIRS, len(lines)), dtype=np.int64)
    action = np.zeros(len(lines), dtype=np.int64)
    operand = np.zeros(len(lines), dtype=np.int64)
    for index, value in enumerate(lines):
        action[index] = value >> 76 & 0xF
        if action[index]:
            operand[index] = value & 0xFFFF
        for pair in range(PAIRS):
            word = value >> (16 * pair) & 0xFFFF
            samples[pair, 2 * index] = (word & 0xFF) - ((word & 0x80) << 1)
            samples[pair, 2 * index + 1] = (word >> 8) - ((word & 0x8000) >> 7)
            valid[pair, index] = value >> (64 + pair) & 1
            upstream[pair, index] = value >> (68 + 2 * pair) & 3
    stimulus = Stimulus(samples, valid, upstream, action, operand)

    blocks = {}
    start = 0
    current = []
    for index, value in enumerate(read_hex(folder / "config.hex")):
        address, data = value >> 32, value & 0xFFFFFFFF
        if (address, data) == BLOCK_END:
            blocks[start] = current
            start, current = index + 1, []
        else:
            current.append((address, data))

    groups = {}
    taps = []
    for value in read_hex(folder / "taps.hex"):
        group, address, data = value >> 44, value >> 32 & 0xFFF, value & 0xFFFFFFFF
        groups.setdefault(group, []).append(address)
        taps.append((group, address, data))
    return meta, stimulus, blocks, groups, read_hex(folder / "expected.hex"), taps


def replay(folder, extra=None, timing=None, label=None):
    """Runs the model from a case's files and compares its expected output and reads."""
    meta, stimulus, blocks, groups, expected, taps = load(folder)
    if extra:
        stimulus = insert_invalid(stimulus, *extra)
    result = Chautauqua(meta[5], bool(meta[6])).run(stimulus, blocks, groups, timing)
    words = []
    for segment in result.alignment.segments:
        words += segment.words + [segment.end]
    reads = [(group, address, data & 0xFFFFFFFF) for group in sorted(result.reads)
             for address, data in result.reads[group][1]]
    same = words == expected and reads == taps
    detail = "" if extra is None else f" with {extra[1]} invalid words added at line {extra[0]}"
    if label:
        detail += " " + label
    print(f"{Path(folder).name}: replay{detail} {'matches' if same else 'DIFFERS'}")
    return same


def insert_invalid(stimulus, line, count):
    def widen(array, axis_length, fill):
        shape = list(array.shape)
        shape[-1] = count * axis_length
        return np.concatenate([array[..., : line * axis_length], np.full(shape, fill, array.dtype),
                               array[..., line * axis_length :]], axis=-1)
    return Stimulus(widen(stimulus.samples, 2, 0), widen(stimulus.valid, 1, False),
                    widen(stimulus.upstream, 1, 0), widen(stimulus.action, 1, 0),
                    widen(stimulus.operand, 1, 0))


# CASES
def base_settings(**changes):
    return replace(ChannelSettings(), **changes)


def case_workload(final=False):
    builder = CaseBuilder("workload", 4800, base_settings(), 101, Tuning(period=1024), final)
    builder.place_markers(420)
    builder.finish(builder.lines - TAIL)
    return builder


def case_valid_gaps(final=False):
    builder = CaseBuilder("valid_gaps", 3300, base_settings(), 102, final=final)
    builder.place_markers(400)
    for start, length in ((650, 1), (1150, 1), (1300, 3), (1700, 1), (1704, 1), (2100, 16)):
        builder.gap([1], start, length)

    # one gap takes the marker of one period on pair 1 only
    marker = builder.marker_word(4, 1)
    builder.gap([1], marker - 10, 12)

    # then short gaps on each other pair alone
    for pair, start, length in ((0, 2550, 2), (3, 2650, 1), (2, 2800, 4)):
        builder.gap([pair], start, length)
    builder.finish(builder.lines - TAIL)
    return builder


def case_skew(final=False):
    settings = base_settings(skew=(0, 6, 13, 20), fraction=(0.0, 0.4, 0.2, 0.7),
                             fext_position=(0.35,) * 12)
    builder = CaseBuilder("skew", 5300, settings, 103, final=final)
    builder.place_markers(430)

    # every filter then steps through the other six window offsets and back,
    # with a short gap on one pair in each step, so every window position is used
    codes = [builder.fit[victim]["codes"][position] for victim in range(PAIRS) for position in range(3)]
    for step, start in enumerate((1100, 1600, 2150, 2650, 3150, 3650, 4150), start=1):
        # twelve writes take about 150 cycles, all inside the gap
        builder.gap(range(PAIRS), start, 300)
        builder.configure(start + 40, [(crosstalk_address(crosstalk.OFFSET + number), (code + step) % 7)
                                       for number, code in enumerate(codes)])
        builder.gap([step % PAIRS], start + 400, 3)
    builder.finish(builder.lines - TAIL)
    return builder


def case_marker_loss(final=False):
    settings = base_settings(skew=(0, 12, 100, 115), fraction=(0.0, 0.3, 0.5, 0.2), fext=0.012)
    builder = CaseBuilder("marker_loss", 4300, settings, 104, Tuning(missed_limit=2), final)
    builder.place_markers(400)
    skew = builder.skew

    # lane 2 misses the first marker, so the first search is discarded
    builder.drop_marker(2, builder.markers[0])

    # a false marker 80 symbols early on lane 2 is accepted, the framer misses twice
    builder.false_marker(2, builder.marker_word(1, 2) - 80)

    # a lone false marker on lane 3 times the discard so that the next search starts between
    # the early lanes' markers and the late lanes' markers of one period
    middle = (skew[1] + skew[2]) // 2
    discard = builder.markers[4] + middle - top.RESTART_OFFSET
    builder.false_marker(3, discard - top.SEARCH_WINDOW)

    # ignored while aligned
    builder.false_marker(1, builder.marker_word(6, 1) + 250)

    # One invalid word under the last symbol of lane 1's last marker erases that symbol, which
    # still slices as code 15, so the framer must count a miss there. The base revision's case
    # is kept as it was.
    if final:
        builder.gap([1], builder.marker_word(7, 1), 1)
    builder.finish(builder.lines - TAIL)
    return builder


def case_overflow(final=False):
    builder = CaseBuilder("overflow", 3000, base_settings(), 105, final=final)
    builder.place_markers(400)
    stop = builder.markers[1] + 200
    builder.configure(stop, [(top.CONTROL, 0b000)])
    start = builder.markers[2] + 300
    builder.configure(start, [(top.CONTROL, 0b010)])
    status = [lane_address(pair, lane.STATUS) for pair in range(PAIRS)] + [top.FIFO_EVENTS]
    builder.read(start + 300, 1, status)
    builder.configure(start + 500, [(lane_address(pair, lane.STATUS), 0xC) for pair in range(PAIRS)]
                      + [(top.FIFO_EVENTS, 0xFF)])
    builder.read(start + 700, 2, status)
    builder.finish(builder.lines - TAIL)
    return builder


FREEZE_NOISE = ((0, 0.02), (1300, 0.13), (1800, 0.45), (2150, 0.13), (2750, 0.02))


def case_freeze(final=False):
    def build(tuning):
        builder = CaseBuilder("freeze", 3500, base_settings(), 106, tuning, final)
        builder.place_markers(400)
        for start, level in FREEZE_NOISE:
            builder.noise[:, start:] = level
        builder.finish(builder.lines - TAIL)
        return builder

    # thresholds halfway between the window sums that each noise level gives without freezing
    calibration = build(Tuning(monitor_high=0xFFFFFF))
    calibration.run()
    edges = [start for start, _ in FREEZE_NOISE] + [calibration.lines]
    levels = []
    for pair, windows in enumerate(calibration.result.lane_windows):
        medians = []
        for number in range(3):
            sums = [total for index, total, _, _ in windows
                    if edges[number] + 200 <= index < edges[number + 1]]
            medians.append(float(np.median(sums)))
        levels.append(medians)
    low = [int((medians[0] + medians[1]) / 2) for medians in levels]
    high = [int((medians[1] + medians[2]) / 2) for medians in levels]
    builder = build(Tuning(monitor_low=low, monitor_high=high))

    # frozen in quiet traffic, kept frozen by the hysteresis at the middle level, released by
    # the noise burst, then adapting at the middle level until quiet traffic freezes it again
    builder.check = lambda result: check_freeze(result, edges)
    return builder


def check_freeze(result, edges):
    wanted = [(True, True), (True, True), (False, False), (False, True), (True, True)]
    for pair, windows in enumerate(result.lane_windows):
        for number, state in enumerate(wanted):
            found = [(frozen, converged) for index, _, frozen, converged in windows
                     if edges[number] + 300 <= index < edges[number + 1]]
            if state not in found[-1:]:
                raise CaseError(f"lane {pair} monitor states {found} in stretch {number}")


def case_upstream_mode(final=False):
    tuning = Tuning(echo_enable=0) if final else Tuning()
    builder = CaseBuilder("upstream_mode", 2600, base_settings(), 107, tuning, final)
    builder.place_markers(400)
    builder.gap(range(PAIRS), 1000, 120)
    if not final:
        builder.configure(1040, [(top.CONTROL, 0b011)])
        held = [lane_address(0, lane.FFE_TAP + tap) for tap in range(3, 9)]
        held += [lane_address(2, lane.DFE_TAP), lane_address(3, lane.DFE_TAP + 1)]
        held += [crosstalk_address(crosstalk.TAP + 16 + tap) for tap in range(4)]
        builder.read(1300, 1, held)
        builder.gap(range(PAIRS), 1700, 120)
        builder.configure(1740, [(top.CONTROL, 0b010)])
        builder.finish(builder.lines - TAIL)
        return builder

    # The lane and crosstalk taps go on adapting in upstream mode. The echo taps are held at
    # zero, so the estimate stays zero and only the mixed windows inside the gaps are erased.
    builder.echo_reads = True
    builder.set_mode(1036, 1)
    builder.read(1300, 1, [top.CONTROL, lane_address(0, lane.CONTROL),
                           lane_address(1, lane.ECHO_ENABLE), lane_address(2, lane.ECHO_TAP),
                           lane_address(3, lane.ECHO_TAP + 23)])
    builder.gap(range(PAIRS), 1700, 120)
    builder.set_mode(1736, 0)
    builder.finish(builder.lines - TAIL)
    return builder


def case_tap_enable(final=False):
    if final:
        # lane 0 shows no marker during the Booth digit sweep, so the framer must wait it out
        tuning = Tuning(period=1024, missed_limit=15)
        sweep = booth_sweep_layout(BOOTH_SWEEP_START, tuning.monitor_window)
        lines = sweep[-1].resumes + BOOTH_SWEEP_TRAFFIC + TAIL
        builder = CaseBuilder("tap_enable", lines, base_settings(), 108, tuning, final)
    else:
        builder = CaseBuilder("tap_enable", 2500, base_settings(), 108, final=final)
    builder.place_markers(400)
    builder.gap(range(PAIRS), 1000, 330)
    ffe = lane_address(1, lane.FFE_TAP + 5)
    last = lane_address(1, lane.FFE_TAP + FFE_TAPS - 1)
    cross = [crosstalk_address(crosstalk.TAP + 4 * held + tap) for held in (7, 8) for tap in range(4)]
    # the last tap is held at zero, so its Booth digits are all zero under traffic
    writes = [(lane_address(1, lane.FFE_ENABLE), ((1 << FFE_TAPS) - 1) & ~(1 << 5) & ~(1 << (FFE_TAPS - 1))),
              (ffe, builder.initial_tap(ffe) + 0x2A5),
              (last, 0),
              (crosstalk_address(crosstalk.FILTER_ENABLE), 0xFFF & ~(1 << 7) & ~(1 << 8))]
    writes += [(address, builder.initial_tap(address) + 0x155 * (tap % 4 + 1))
               for tap, address in enumerate(cross)]
    builder.configure(1040, writes)
    builder.read(1700, 1, [ffe, last, lane_address(1, lane.FFE_ENABLE),
                           crosstalk_address(crosstalk.FILTER_ENABLE)] + cross)
    if final:
        sweep_booth_digits(builder, sweep)
    builder.finish(builder.lines - TAIL)
    return builder


# BOOTH DIGIT SWEEP
# Digit d of a coefficient's radix-4 encoding is bits 2d+1:2d-1 (bit -1 is zero). When bit i of
# a coefficient is bit (i mod 3) of a pattern number, digits 1 to 5 take each of their eight
# codes and digit 0 each of its four as the number runs from 0 to 7. Both zero codes (000 and
# 111) are among them, so the +0X and -0X forms of every digit are exercised.
BOOTH_PATTERNS = 8
BOOTH_SWEEP_START = 1800
BOOTH_SWEEP_TRAFFIC = 1300     # after the restore, up to a marker that lane 0 shows again


@dataclass
class SweepBlock:
    gap: int           # first invalid word of pair 0
    read: int          # MONITOR_SUM of the stretch before, or -1
    writes: int        # action line of the block
    resumes: int       # first valid word after the gap


def booth_coefficient(pattern):
    return sum(((pattern >> (bit % 3)) & 1) << bit for bit in range(12))


def booth_sweep_writes(pattern):
    return FFE_TAPS + (2 if pattern in (0, BOOTH_PATTERNS) else 0)


def booth_sweep_layout(start, window):
    """Gaps of pair 0 for the eight patterns and the restore, each followed by the words that
    give lane 0 one monitor window of decided symbols."""
    stretch = (1 << window) + FFE_TAPS // 2 - 1 + lane.DFE_TAPS
    blocks = []
    line = start
    for pattern in range(BOOTH_PATTERNS + 1):
        read = line + READ_GUARD + 8
        writes = read + ACCESS_CYCLES + 8
        resumes = writes + ACCESS_CYCLES * booth_sweep_writes(pattern) + 8
        blocks.append(SweepBlock(line, read if pattern else -1, writes, resumes))
        line = resumes + stretch
    return blocks


def sweep_booth_digits(builder, layout):
    """Lane 0 holds its adaptation and runs one monitor window of traffic on each pattern, tap n
    taking pattern (p + n) mod 8. The monitor sum of each window is read, and the lane then goes
    back to its block 0 coefficients and adapts again."""
    tuning = builder.tuning
    steps = tuning.ffe_step << 4 | tuning.dfe_step << 8 | tuning.echo_step << 12
    taps = [lane_address(0, lane.FFE_TAP + tap) for tap in range(FFE_TAPS)]

    # the monitor limit is lifted so that the lane stays converged and its erasures follow
    # the error threshold under any coefficients
    for pattern, block in enumerate(layout):
        builder.gap([0], block.gap, block.resumes - block.gap)
        if block.read >= 0:
            builder.read(block.read, 1 + pattern, [lane_address(0, lane.MONITOR_SUM)])
        if pattern == 0:
            writes = [(lane_address(0, lane.CONTROL), steps),
                      (lane_address(0, lane.MONITOR_HIGH), 0xFFFFFF)]
        elif pattern == BOOTH_PATTERNS:
            writes = [(lane_address(0, lane.CONTROL), steps | int(tuning.adapt)),
                      (lane_address(0, lane.MONITOR_HIGH), per_lane(tuning.monitor_high, 0))]
        else:
            writes = []
        if pattern < BOOTH_PATTERNS:
            writes += [(address, booth_coefficient((pattern + tap) % BOOTH_PATTERNS) << 8)
                       for tap, address in enumerate(taps)]
        else:
            writes += [(address, builder.initial_tap(address)) for address in taps]
        builder.configure(block.writes, writes)


RESET_READS = [top.RESET_STATUS, top.MARKER_PERIOD, top.MISSED_LIMIT, top.LEADS,
               lane_address(0, lane.CONTROL), lane_address(1, lane.MONITOR_HIGH),
               lane_address(2, lane.FFE_TAP + 7), lane_address(3, lane.STATUS),
               crosstalk_address(crosstalk.OFFSET + 5), crosstalk_address(crosstalk.TAP + 9)]


def case_core_reset(final=False):
    builder = CaseBuilder("core_reset", 3700, base_settings(), 109, final=final)
    builder.place_markers(400)
    for group, (reset, width) in enumerate(((1150, 1), (2186, 12)), start=1):
        builder.put_action(reset, ACTION_CORE_RESET, width)
        builder.read(reset + 1, group, RESET_READS)
        builder.gap(range(PAIRS), reset + 8, 322)
        builder.put_action(reset + 250, ACTION_CONFIG_HELD, 0)
    builder.finish(builder.lines - TAIL)
    return builder


CFG_READS = [top.ID, top.RESET_STATUS, top.MARKER_PERIOD, top.LEADS,
             lane_address(0, lane.ERASE_THRESHOLD), lane_address(1, lane.DFE_ENABLE),
             lane_address(3, lane.FFE_LENGTH), crosstalk_address(crosstalk.OFFSET + 4)]


def case_cfg_reset(final=False):
    builder = CaseBuilder("cfg_reset", 2600, base_settings(), 110, Tuning(period=1024), final)
    builder.place_markers(420)
    for group, (reset, width) in enumerate(((1000, 1), (1900, 3)), start=1):
        builder.put_action(reset, ACTION_CFG_RESET, width)
        builder.read(reset + 1, group, CFG_READS)
    builder.finish(builder.lines - TAIL)
    return builder


def case_wrapped_decisions(final=False):
    settings = base_settings(precoder=(0.9, 0.3), gain=0.62)
    builder = CaseBuilder("wrapped_decisions", 2200, settings, 111, final=final)
    builder.place_markers(400)
    builder.finish(builder.lines - TAIL)
    return builder


# ECHO CASES
def echo_settings(**changes):
    return base_settings(echo=ECHO_GAIN, **changes)


def case_echo_on(final=True):
    builder = CaseBuilder("echo_on", 5600, echo_settings(), 121, Tuning(echo_step=2), final,
                          strict=True)
    builder.place_markers(400)
    builder.echo_reads = True

    # the upstream transmitter starts inside the gap in which the mode rises, with zero taps
    builder.gap(range(PAIRS), 700, 100)
    builder.transmitting[:, 710:] = True
    builder.set_mode(705, 1)
    builder.finish(builder.lines - TAIL)
    return builder


def case_echo_toggle(final=True):
    builder = CaseBuilder("echo_toggle", 3200, echo_settings(), 122,
                          Tuning(echo_step=2, starting_echo=ALL_PAIRS), final, strict=True)
    builder.place_markers(400)
    builder.echo_reads = True

    # rise with the starting taps, before the first search ends
    builder.gap(range(PAIRS), 140, 100)
    builder.set_mode(145, 1)
    builder.transmitting[:, 150:] = True

    # Every later change has an active estimate or live taps, and the symbols around it depend
    # on the cycle at which the write lands. A restart keeps them out of the decoder stream, and
    # the next markers come after the gap.
    builder.restart(1036)
    builder.gap(range(PAIRS), 1140, 120)
    builder.set_mode(1145, 0)
    builder.transmitting[:, 1150:] = False

    # the taps keep their values while the estimate is off
    builder.read(1270, 1, [lane_address(pair, lane.ECHO_TAP + tap)
                           for pair in (0, 2) for tap in range(4, 8)])

    # a rise, a fall before the window filled and a re-rise before it emptied
    builder.restart(1548)
    builder.gap(range(PAIRS), 1652, 140)
    builder.set_mode(1657, 1, 0, 1)
    builder.transmitting[:, 1662:] = True

    # a quick fall and rise while the estimate is active
    builder.restart(2060)
    builder.gap(range(PAIRS), 2164, 100)
    builder.set_mode(2169, 0, 1)
    builder.finish(builder.lines - TAIL)
    return builder


# EVERY ECHO TAP INTO SATURATION
# Every lane drives one group of echo taps to a rail in each phase, with every upstream symbol
# +3 and the transmitter silent. Taps parked at a rail and a few balancing taps hold the lane's
# coefficient sum RAIL_PUSH steps below zero (up) or above it (down), so the error keeps that
# bias and the moving taps stay saturated. Each group is read back before it is written again.
# About 11 taps at one rail is the most that the other taps can balance.
RAIL_LOW = tuple(range(11))
RAIL_HIGH = tuple(range(11, 22))
RAIL_LAST = (22, 23)
RAIL_PHASES = [
    # direction, moving taps, taps written to a rail start, balancing taps
    (1, RAIL_LOW, {1: RAIL_LOW, -1: RAIL_HIGH}, RAIL_LAST),
    (-1, RAIL_HIGH, {}, (22,)),
    (1, RAIL_HIGH, {1: RAIL_HIGH, -1: RAIL_LOW}, (22,)),
    (-1, RAIL_LOW, {}, (22,)),
    (1, RAIL_LAST, {1: RAIL_LAST}, (20, 21)),
    (-1, RAIL_LAST, {-1: RAIL_LAST}, (20, 21, 9, 10)),
]
RAIL_START = {1: 0x7FF80, -1: -0x7FF80}
RAIL_COEFFICIENT = {1: 0x7FF, -1: -0x800}
RAIL_READ = {1: 0x0007FFFF, -1: 0xFFF80000}
# An error of about -0.5 lu (up) or +0.5 lu (down) leaves the most noise margin on both sides.
RAIL_PUSH = 42
RAIL_TRAFFIC = 160
RAIL_FIRST_GROUP = 4
# after the decoder words that follow the last marker of echo_host
ECHO_HOST_RAILS = 3300


def rail_layout(start):
    """Gap start, read line, write line and traffic span of every phase, and the end of the last
    traffic. A restart at start keeps the gaps out of the decoder stream."""
    layout = []
    gap = start + 104
    previous = None
    for direction, moving, starts, balance in RAIL_PHASES:
        # the last update lands 7 lines after the last valid word
        line = gap + READ_GUARD + 8
        read = None
        if previous:
            read = line
            line += ACCESS_CYCLES * PAIRS * len(previous)
        write = line
        count = sum(len(taps) for taps in starts.values()) + len(balance) + 1
        line += ACCESS_CYCLES * PAIRS * count + 8
        layout.append((gap, read, write, line, line + RAIL_TRAFFIC))
        gap = line + RAIL_TRAFFIC
        previous = moving
    return layout, gap


def saturate_echo_taps(builder, start):
    """Drives every echo tap of every lane to both rails and reads each one back there."""
    layout, end = rail_layout(start)
    builder.restart(start)
    builder.upstream[:, layout[0][0]:] = 3
    builder.transmitting[:, layout[0][0]:] = False
    coefficients = {pair: [0] * lane.ECHO_TAPS for pair in ALL_PAIRS}
    checks = []
    previous = None
    for number, ((gap, read, write, resume, _), (direction, moving, starts, balance)) in \
            enumerate(zip(layout, RAIL_PHASES)):
        builder.gap(ALL_PAIRS, gap, resume - gap)
        if read is not None:
            group = RAIL_FIRST_GROUP + number - 1
            builder.read(read, group, [lane_address(pair, lane.ECHO_TAP + tap)
                                       for pair in ALL_PAIRS for tap in previous[1]])
            checks.append((group, previous))
        writes = []
        for pair in ALL_PAIRS:
            values = coefficients[pair]
            for rail, taps in starts.items():
                for tap in taps:
                    values[tap] = RAIL_START[rail] >> 8
                    writes.append((lane_address(pair, lane.ECHO_TAP + tap), RAIL_START[rail]))
            rest = -direction * RAIL_PUSH - sum(value for tap, value in enumerate(values)
                                                if tap not in balance)
            for place, tap in enumerate(balance):
                values[tap] = rest // len(balance) + (place < rest % len(balance))
                if not -0x800 <= values[tap] < 0x800:
                    raise CaseError(f"lane {pair}: balancing echo tap {tap} out of range")
                writes.append((lane_address(pair, lane.ECHO_TAP + tap), values[tap] << 8))
            writes.append((lane_address(pair, lane.ECHO_ENABLE), sum(1 << tap for tap in moving)))
            for tap in moving:
                values[tap] = RAIL_COEFFICIENT[direction]
        builder.configure(write, writes)
        previous = (direction, moving)
    checks.append((0, previous))

    def check(result):
        for group, (direction, moving) in checks:
            values = dict(result.reads[group][1])
            for pair in ALL_PAIRS:
                for tap in moving:
                    data = values[lane_address(pair, lane.ECHO_TAP + tap)]
                    if data != RAIL_READ[direction]:
                        raise CaseError(f"lane {pair} echo tap {tap} read {data:08x} in group "
                                        f"{group}, not at its rail")
    builder.check = check
    return end


def case_echo_host(final=True):
    lines = rail_layout(ECHO_HOST_RAILS)[1] + TAIL
    builder = CaseBuilder("echo_host", lines, echo_settings(), 123,
                          Tuning(echo_step=2, starting_echo=(0, 2)), final, strict=True)
    builder.place_markers(1300, ECHO_HOST_RAILS)
    builder.echo_reads = True

    # starting taps of lanes 1 and 3 written while the mode is low, lanes 0 and 2 have theirs
    # from block 0; bits above 19 are dropped
    written = {}
    for pair, taps in ((1, range(3, 11)), (3, range(4, 8))):
        for tap in taps:
            written[lane_address(pair, lane.ECHO_TAP + tap)] = builder.echo_taps(pair)[tap]
    addresses = list(written)
    writes = [(address, value) for address, value in written.items()]
    negative = next(number for number, (_, value) in enumerate(writes) if value < 0)
    positive = next(number for number, (_, value) in enumerate(writes) if value > 0)
    writes[negative] = (writes[negative][0], (writes[negative][1] & 0xFFFFF) | 0x0AB00000)
    writes[positive] = (writes[positive][0], writes[positive][1] | 0x5A500000)
    builder.configure(100, writes)
    builder.read(500, 1, addresses)

    # lane 1 holds taps 4 to 6 and lane 3 its written taps; the other taps adapt
    held = {1: range(4, 7), 3: range(4, 8)}
    enables = [(lane_address(pair, lane.ECHO_ENABLE),
                0xFFFFFF & ~sum(1 << tap for tap in taps)) for pair, taps in held.items()]
    builder.gap(range(PAIRS), 890, 130)
    builder.set_mode(900, 1, writes=enables)
    builder.transmitting[:, 905:] = True

    # a write in upstream mode takes effect too
    rewritten = lane_address(3, lane.ECHO_TAP + 6)
    builder.gap(range(PAIRS), 1100, 60)
    builder.configure(1125, [(rewritten, written[rewritten] + (7 << 8))])

    builder.read(1500, 2, [lane_address(1, lane.ECHO_TAP + tap) for tap in held[1]]
                 + [rewritten] + [address for address, _ in enables])

    # LMS INTO SATURATION
    # Pairs 0 and 2 send a constant upstream symbol from the gap on, so every echo tap of
    # their lanes has the regressor +3 and only the sum of the coefficients counts. One tap
    # near full scale is then balanced by a held tap near the other end, and the pair is
    # written 32 coefficient steps off the lane's own sum. The one enabled tap takes every
    # update in the same direction and stays in saturation: lane 0 upwards, lane 2 downwards.
    # Pair 1 sends one data symbol for a while, so its ADC samples are nearly constant and FFE
    # taps 6 and 7 of lane 1 form such a pair too. That pair spoils the equalization of any
    # other data, so lane 1 takes its own taps back in a second gap, after the saturated tap is
    # read and before the next marker.
    # The symbols in the gap depend on the cycles at which the writes land, so a restart keeps
    # them out of the decoder stream.
    builder.restart(1936)
    builder.gap(range(PAIRS), 2040, 360)
    builder.upstream[(0, 2), 2040:] = 3
    builder.data[1, builder.transmit(0, 1990) : builder.transmit(0, 2600)] = 12
    writes = []
    for pair, push in ((0, -32), (2, 32)):
        fit = [value >> 8 for value in builder.echo_taps(pair)]
        # the two taps whose fitted sum leaves the balancing tap the most room
        moving, balance = sorted(range(lane.ECHO_TAPS), key=lambda tap: fit[tap],
                                 reverse=push < 0)[:2]
        start = 0x7FF80 if push < 0 else -0x7FF80
        balanced = fit[moving] + fit[balance] + push - (start >> 8)
        if not -2048 <= balanced <= 2047:
            raise CaseError(f"lane {pair}: balancing tap {balanced} out of range")
        writes += [(lane_address(pair, lane.ECHO_ENABLE), 1 << moving),
                   (lane_address(pair, lane.ECHO_TAP + moving), start),
                   (lane_address(pair, lane.ECHO_TAP + balance), balanced << 8)]
    ffe = [lane_address(1, lane.FFE_TAP + tap) for tap in (6, 7)]
    fit = [builder.initial_tap(address) for address in ffe]
    writes += [(lane_address(1, lane.FFE_ENABLE), 1 << 6),
               (ffe[0], 0x7FF80),
               (ffe[1], ((sum(fit) >> 8) - 32 - 0x7FF) << 8)]

    # The lane applies an adaptation enable when it writes an update, 24 edges after the
    # word, so the block waits until the updates of the last words before the gap are written.
    builder.configure(2080, writes)
    builder.gap(range(PAIRS), 2600, 200)
    builder.read(2665, 3, ffe[:1])
    builder.configure(2698, [(ffe[0], fit[0]), (ffe[1], fit[1]),
                             (lane_address(1, lane.FFE_ENABLE), (1 << FFE_TAPS) - 1)])
    builder.finish(saturate_echo_taps(builder, ECHO_HOST_RAILS))
    return builder


ECHO_CORE_READS = [top.CONTROL, top.RESET_STATUS,
                   lane_address(0, lane.ECHO_TAP + 5), lane_address(1, lane.ECHO_TAP),
                   lane_address(2, lane.ECHO_TAP + 23), lane_address(3, lane.ECHO_TAP + 6),
                   lane_address(0, lane.ECHO_ENABLE), lane_address(3, lane.ECHO_ENABLE),
                   lane_address(1, lane.CONTROL), lane_address(2, lane.CONTROL)]


def case_echo_core_reset(final=True):
    tuning = Tuning(echo_step=3, echo_enable=0x00FFFF, upstream_mode=True,
                    starting_echo=ALL_PAIRS)
    builder = CaseBuilder("echo_core_reset", 2600, echo_settings(), 124, tuning, final,
                          strict=True)
    builder.place_markers(400)

    # the reset clears the taps, the enables, echo_step and upstream_mode, and block 0 sets
    # them again, the mode last
    builder.put_action(1100, ACTION_CORE_RESET, 5)
    builder.read(1101, 1, ECHO_CORE_READS)
    builder.gap(range(PAIRS), 1108, 422)
    builder.put_action(1440, ACTION_CONFIG_HELD, 0)
    builder.finish(builder.lines - TAIL)
    return builder


ECHO_CFG_READS = [top.ID, top.RESET_STATUS, top.CONTROL, lane_address(0, lane.CONTROL),
                  lane_address(1, lane.ECHO_ENABLE), lane_address(2, lane.ECHO_TAP + 6),
                  lane_address(3, lane.ECHO_TAP + 6)]


def case_echo_cfg_reset(final=True):
    tuning = Tuning(period=1024, echo_step=2, echo_enable=0xFFFFBF, upstream_mode=True,
                    starting_echo=ALL_PAIRS)
    builder = CaseBuilder("echo_cfg_reset", 2600, echo_settings(), 125, tuning, final,
                          strict=True)
    builder.place_markers(420)
    for group, (reset, width) in enumerate(((1000, 1), (1900, 3)), start=1):
        builder.put_action(reset, ACTION_CFG_RESET, width)
        builder.read(reset + 1, group, ECHO_CFG_READS)
    builder.finish(builder.lines - TAIL)
    return builder


def case_echo_workload(final=True):
    tuning = Tuning(period=1024, echo_step=2, upstream_mode=True, starting_echo=ALL_PAIRS)
    builder = CaseBuilder("echo_workload", 3700, echo_settings(), 126, tuning, final,
                          strict=True)
    builder.place_markers(420)
    builder.finish(builder.lines - TAIL)
    return builder


# ENABLE WRITES WITH UPDATES IN FLIGHT
# A write lands at most ACCESS_CYCLES lines after its action. An update of symbol j is written at
# lane edge 24 of its word (crosstalk edge 25), so its fate depends on the landing cycle when
# j + 24 falls in the action line's span. The tested pair stops updating over that span and
# starts again at once, so the first update that a cleared bit must stop is written one or two
# cycles after the slowest write the bound allows.
UPDATE_EDGE = 24
ENABLE_SPAN_BEFORE = UPDATE_EDGE - 1
ENABLE_SPAN_AFTER = ACCESS_CYCLES + 1 - UPDATE_EDGE
ENABLE_TEST_SPACING = 400


@dataclass
class EnableTest:
    register: str
    pair: int          # pair whose words stop before the write, the victim for a filter
    write: tuple       # (address, data)
    taps: list         # addresses of the taps whose bits the write clears
    echo: bool = False
    edge: int = UPDATE_EDGE

    @property
    def late(self):
        return self.edge - UPDATE_EDGE


def enable_tests():
    lane_ffe = (1 << FFE_TAPS) - 1
    filters = 0xFFF & ~(1 << 7) & ~(1 << 8)
    return [
        EnableTest("FFE_ENABLE", 2, (lane_address(2, lane.FFE_ENABLE), lane_ffe & ~(1 << 3) & ~(1 << 8)),
                   [lane_address(2, lane.FFE_TAP + 3), lane_address(2, lane.FFE_TAP + 8)]),
        EnableTest("DFE_ENABLE", 3, (lane_address(3, lane.DFE_ENABLE), 0x5),
                   [lane_address(3, lane.DFE_TAP + 1), lane_address(3, lane.DFE_TAP + 3)]),
        EnableTest("ECHO_ENABLE", 0, (lane_address(0, lane.ECHO_ENABLE), 0xFFFFFF & ~(1 << 2) & ~(1 << 17)),
                   [lane_address(0, lane.ECHO_TAP + 2), lane_address(0, lane.ECHO_TAP + 17)], echo=True),
        EnableTest("FILTER_ENABLE", 1, (crosstalk_address(crosstalk.FILTER_ENABLE),
                                        filters & ~(1 << 3) & ~(1 << 5)),
                   [crosstalk_address(crosstalk.TAP + 4 * number + tap) for number in (3, 5)
                    for tap in range(4)], edge=UPDATE_EDGE + 1),
    ]


def check_enable_span(builder, tests, lines):
    """Every tested pair takes no update whose write could fall on either side of the landing,
    and takes one soon after the span, which the cleared bits must stop."""
    def check(result):
        for test, line in zip(tests, lines):
            pair = test.pair
            updating = result.valid[pair] & ~result.held[pair] & (result.errors[pair] != 0)
            if test.echo:
                updating &= result.echo_active[pair]
            first = line - ENABLE_SPAN_BEFORE - test.late
            last = line + ENABLE_SPAN_AFTER - test.late
            inside = np.flatnonzero(updating[first : last + 1])
            if len(inside):
                raise CaseError(f"{test.register} write at {line}: pair {pair} updates at "
                                f"symbol {first + int(inside[0])}")
            after = np.flatnonzero(updating[last + 1 :])
            if not len(after) or after[0] > 8:
                raise CaseError(f"{test.register} write at {line}: no update in flight after it")
            symbol = last + 1 + int(after[0])
            written = symbol + test.edge
            builder.enable_report.append(
                f"{test.register} at line {line}: pair {pair} quiet for symbols {first} to "
                f"{last}, first stopped update from symbol {symbol}, written {written - line} "
                f"cycles after the action")
    return check


def case_enable_timing(final=True):
    """tap_enable as released, then one write of each adaptation enable register while the
    lanes and the crosstalk partition adapt."""
    released = case_tap_enable(final)
    released_stimulus = released.stimulus()
    span = released.lines
    tuning = Tuning(period=1024, missed_limit=15)
    sweep = booth_sweep_layout(BOOTH_SWEEP_START, tuning.monitor_window)

    # RELEASED STIMULUS AND CHECKS
    # The released end-of-case read runs with every pair idle, and the traffic waits for it.
    final_reads = released.final_reads()
    mode_line = span - TAIL + 80 + ACCESS_CYCLES * len(final_reads) + 8
    resume = mode_line + 100
    tests_start = resume + 400
    test_count = 4
    held_reads = 18
    last_read = tests_start + (test_count - 1) * ENABLE_TEST_SPACING + 240
    lines = last_read + ACCESS_CYCLES * held_reads + 8 - 80 + TAIL
    builder = CaseBuilder("enable_timing", lines, base_settings(), 108, tuning, final)
    builder.place_markers(400)
    builder.gap(range(PAIRS), 1000, 330)
    ffe = lane_address(1, lane.FFE_TAP + 5)
    last = lane_address(1, lane.FFE_TAP + FFE_TAPS - 1)
    cross = [crosstalk_address(crosstalk.TAP + 4 * held + tap) for held in (7, 8) for tap in range(4)]
    writes = [(lane_address(1, lane.FFE_ENABLE), ((1 << FFE_TAPS) - 1) & ~(1 << 5) & ~(1 << (FFE_TAPS - 1))),
              (ffe, builder.initial_tap(ffe) + 0x2A5),
              (last, 0),
              (crosstalk_address(crosstalk.FILTER_ENABLE), 0xFFF & ~(1 << 7) & ~(1 << 8))]
    writes += [(address, builder.initial_tap(address) + 0x155 * (tap % 4 + 1))
               for tap, address in enumerate(cross)]
    builder.configure(1040, writes)
    builder.read(1700, 1, [ffe, last, lane_address(1, lane.FFE_ENABLE),
                           crosstalk_address(crosstalk.FILTER_ENABLE)] + cross)
    sweep_booth_digits(builder, sweep)
    builder.valid[:, span - TAIL : resume] = False
    builder.read(span - TAIL + 80, 10, final_reads)

    # UPSTREAM MODE FOR THE ECHO TAPS
    builder.echo_reads = True
    builder.set_mode(mode_line, 1)

    # ONE WRITE OF EACH ENABLE REGISTER
    tests = enable_tests()
    action_lines = []
    builder.enable_report = []
    for number, test in enumerate(tests):
        line = tests_start + number * ENABLE_TEST_SPACING
        action_lines.append(line)
        builder.gap([test.pair], line - ENABLE_SPAN_BEFORE - test.late,
                    ENABLE_SPAN_BEFORE + test.late)
        builder.configure(line, [test.write])
        builder.read(line + READ_GUARD + 8, 11 + number, test.taps + [test.write[0]])

    # the cleared taps again, after every test
    held = [address for test in tests for address in test.taps + [test.write[0]]]
    if len(held) != held_reads:
        raise CaseError(f"{len(held)} reads after the tests")
    builder.read(last_read, 15, held)
    builder.check = check_enable_span(builder, tests, action_lines)
    builder.finish(builder.lines - TAIL)
    report = builder.report
    builder.report = lambda: report() + builder.enable_report

    # the released lines as they were drawn, so that the first part repeats tap_enable
    prefix = span - builder.first
    builder.data[:, :prefix] = released.data[:, :prefix]
    generate = builder.stimulus

    def stimulus():
        built = generate()
        built.samples[:, : 2 * span] = released_stimulus.samples
        built.upstream[:, :span] = released_stimulus.upstream
        # the released end-of-case read keeps its line under a group of its own
        operand = built.operand[: span - 1].copy()
        operand[span - TAIL + 80] = 0
        same = ((built.valid[:, : span - 1] == released_stimulus.valid[:, : span - 1]).all()
                and (built.action[: span - 1] == released_stimulus.action[: span - 1]).all()
                and (operand == released_stimulus.operand[: span - 1]).all())
        if not same:
            raise CaseError("the first part differs from tap_enable")
        return built

    builder.stimulus = stimulus
    return builder


# CASES THAT GO ON FROM A RELEASED ONE
# A new case of release 1.2 takes the place of a released run in a level's twelve, so it
# repeats that run's stimulus line for line and checks the same output, then goes on. The
# released part is built by its own function, unchanged, and the rest by a second builder
# with the same channel and seed, so both parts see the same pair delays and fit.
class JoinedCase:
    def __init__(self, name, first, second, first_group):
        """first is the released case, second the part that follows it; the released case's
        closing read becomes group first_group."""
        self.name = name
        self.first = first
        self.second = second
        self.first_group = first_group
        self.final = first.final
        self.tuning = first.tuning
        self.check = None
        self.edits = []          # functions that change the stimulus after it is drawn
        self.lines = first.lines + second.lines
        if first.tuning.period != second.tuning.period:
            raise CaseError("both parts must have one marker period")
        if first_group in second.groups:
            raise CaseError(f"group {first_group} is read in both parts")

        # CONFIGURATION
        # the second part's block 0 is never applied, so it is left out
        dropped = len(second.blocks[0]) + 1
        shift = len(first.config) - dropped
        self.config = first.config + second.config[dropped:]
        self.blocks = dict(first.blocks)
        self.blocks.update({start + shift: writes for start, writes in second.blocks.items()
                            if start})
        self.timing_blocks = first.timing_blocks + [start + shift
                                                    for start in second.timing_blocks]
        self.groups = {first_group if group == 0 else group: addresses
                       for group, addresses in first.groups.items()}
        self.groups.update(second.groups)

        # ACTIONS
        action = first.action.copy()
        operand = first.operand.copy()
        closing = np.flatnonzero(action == ACTION_END)
        action[closing] = 0
        reads = (action == ACTION_READ) & (operand == 0)
        operand[reads] = first_group
        later = second.operand.copy()
        later[np.isin(second.action, (ACTION_CONFIG, ACTION_CONFIG_HELD))] += shift
        self.action = np.concatenate([action, second.action])
        self.operand = np.concatenate([operand, later])

    def run(self):
        if self.second.strict:
            self.second.check_spacing()
        first = self.first.stimulus()
        second = self.second.stimulus()
        stimulus = Stimulus(np.concatenate([first.samples, second.samples], axis=1),
                            np.concatenate([first.valid, second.valid], axis=1),
                            np.concatenate([first.upstream, second.upstream], axis=1),
                            self.action.copy(), self.operand.copy())
        for edit in self.edits:
            edit(stimulus)
        self.stimulus_data = stimulus
        self.result = Chautauqua(FFE_TAPS, self.final).run(stimulus, self.blocks, self.groups)
        if self.first.check:
            self.first.check(self.result)
        if self.check:
            self.check(self.result)
        return self.result

    def report(self):
        lines = [f"lines 0 to {self.first.lines - 1} repeat {self.first.name}, "
                 f"whose closing read is group {self.first_group}"]
        for start, kind, decision, first in self.result.alignment.searches:
            lines.append(f"search from {start}: {kind} at {decision}, first markers {first}")
        for segment in self.result.alignment.segments:
            markers = sum(1 for word in segment.words if word >> 20 & 1)
            lines.append(f"segment of {len(segment.words)} words, {markers} markers, "
                         f"ends by {END_CODES[segment.end]}")
        return lines

    write = CaseBuilder.write


def quiet_lines(released):
    """Lines into the second part during which the released case's closing read may still be
    running, so that the second part holds every ADC valid low and has no action."""
    line = int(np.flatnonzero((released.action == ACTION_READ) & (released.operand == 0))[-1])
    return line + READ_GUARD + ACCESS_CYCLES * len(released.groups[0]) + 8 - released.lines


def released_part(folder, joined):
    """True when the first part of a joined case has the released case's stimulus, blocks and
    reads, and its decoder words begin with the released ones."""
    _, stimulus, blocks, groups, expected, taps = load(folder)
    own = joined.stimulus_data
    same = all(encode_line(stimulus, line) == encode_line(own, line)
               for line in range(stimulus.lines)
               if stimulus.action[line] not in (ACTION_READ, ACTION_END))
    same &= all(blocks[start] == joined.blocks[start] for start in blocks)
    words = [word for segment in joined.result.alignment.segments for word in segment.words]
    released = [word for word in expected if word not in END_CODES]
    same &= words[: len(released)] == released
    for group in groups:
        own_group = joined.first_group if group == 0 else group
        reads = joined.result.reads[own_group][1]
        same &= [(address, data & 0xFFFFFFFF) for address, data in reads] == \
            [(address, data) for number, address, data in taps if number == group]
    return same


# SINGLE INVALID WORDS AT EVERY WINDOW OFFSET
# Every filter takes offset code c, for c from 0 to 6, in a gap of all pairs, and then each
# pair in turn drops one word in traffic. The word passes alone through every position of
# its delay line, so every filter window is seen with one invalid sample in each of its four
# places. A step covers two marker periods, and its gap takes one marker, which the framer
# misses once.
OFFSET_STEP_GAP = (60, 600)        # from a marker word, the gap's first line and the line after it
OFFSET_STEP_DROPS = (700, 780, 860, 940)
OFFSET_STEP_WRITES = 40


def offset_steps(builder, marker):
    """Seven steps from the marker word given; returns the line after the last one."""
    period = builder.tuning.period
    for code in range(7):
        start = marker + 2 * period * code
        first, last = OFFSET_STEP_GAP
        builder.gap(ALL_PAIRS, start + first, last - first)
        builder.configure(start + first + OFFSET_STEP_WRITES,
                          [(crosstalk_address(crosstalk.OFFSET + number), code)
                           for number in range(crosstalk.FILTERS)])
        for pair, drop in zip(ALL_PAIRS, OFFSET_STEP_DROPS):
            builder.gap([pair], start + drop, 1)
    return marker + 2 * period * 7


# CROSSTALK BOOTH DIGIT SWEEP
# The lanes and the crosstalk partition hold their taps, and every crosstalk tap takes the
# Booth patterns of the FFE sweep in turn, tap n of the partition pattern (p + n) mod 8, so
# that every digit of every product takes each of its codes. Each pattern runs for at least
# one monitor window of decided symbols on every lane, and the window sums are read in the
# next gap, the last ones by the closing read. The corrections are far too large to decode
# and no marker follows, so the framer misses three markers and closes the aligned segment,
# whose length is then exact. A restart would cut it instead, and a cut segment may stop at
# any word.
CROSSTALK_SWEEP_WRITES = 4 * crosstalk.FILTERS


def crosstalk_sweep_layout(start, window):
    """(gap, read, writes, resumes) of every pattern from the gap at start, and the last valid
    word."""
    stretch = (1 << window) + 4 * 6 + 3 + FFE_TAPS // 2 - 1 + lane.DFE_TAPS + 8
    layout = []
    line = start
    for pattern in range(BOOTH_PATTERNS):
        read = line + READ_GUARD + 8 if pattern else -1
        writes = read + ACCESS_CYCLES * PAIRS + 8 if pattern else line + READ_GUARD + 8
        count = CROSSTALK_SWEEP_WRITES + (2 * PAIRS + 1 if pattern == 0 else 0)
        resumes = writes + ACCESS_CYCLES * count + 8
        layout.append((line, read, writes, resumes))
        line = resumes + stretch
    return layout, line


def sweep_crosstalk_booth_digits(builder, start):
    tuning = builder.tuning
    layout, end = crosstalk_sweep_layout(start, tuning.monitor_window)
    steps = tuning.ffe_step << 4 | tuning.dfe_step << 8 | tuning.echo_step << 12
    sums = [lane_address(pair, lane.MONITOR_SUM) for pair in ALL_PAIRS]
    taps = [crosstalk_address(crosstalk.TAP + tap) for tap in range(CROSSTALK_SWEEP_WRITES)]
    for pattern, (gap, read, writes, resumes) in enumerate(layout):
        builder.gap(ALL_PAIRS, gap, resumes - gap)
        if pattern:
            builder.read(read, SWEEP_FIRST_GROUP + pattern - 1, sums)
        block = []
        if pattern == 0:
            block += [(lane_address(pair, lane.CONTROL), steps) for pair in ALL_PAIRS]
            block += [(lane_address(pair, lane.MONITOR_HIGH), 0xFFFFFF) for pair in ALL_PAIRS]
            block.append((crosstalk_address(crosstalk.CONTROL), tuning.crosstalk_step << 4))
        block += [(address, booth_coefficient((pattern + tap) % BOOTH_PATTERNS) << 8)
                  for tap, address in enumerate(taps)]
        builder.configure(writes, block)
    return end


SWEEP_FIRST_GROUP = 2


def case_skew_sweep(final=True):
    """skew, then single invalid words at every window offset and the crosstalk Booth sweep."""
    released = case_skew(final)
    period = released.tuning.period
    quiet = quiet_lines(released)
    marker = (released.markers[0] - released.lines) % period
    while marker < quiet + 200:
        marker += period
    steps_end = marker + 2 * period * 7
    sweep = steps_end - 200
    end = crosstalk_sweep_layout(sweep, released.tuning.monitor_window)[1]
    builder = CaseBuilder("skew_sweep", end + TAIL, released.settings, 103, final=final,
                          strict=True)
    builder.gap(ALL_PAIRS, 0, quiet)
    builder.place_markers(marker, sweep - 100)
    offset_steps(builder, marker)
    sweep_crosstalk_booth_digits(builder, sweep)
    builder.finish(end)
    return JoinedCase("skew_sweep", released, builder, 1)


# EVERY LMS ACCUMULATOR AT THE NEGATIVE RAIL
# Every FFE, DFE, echo and crosstalk tap of every lane is written 128 LSB above the negative
# rail and adapts, while each pair's ADC words hold one positive value and every upstream
# symbol is +3. With every DFE tap at -512 the four feedback terms are multiples of 32 whose
# sum is a multiple of 64, so the slicer error is the sum of the FFE output, correction and
# echo estimate modulo 64, less 32. Pair values of 3 modulo 4 make that +16 on every lane,
# so every FFE, echo and crosstalk update is negative and the taps stay at the rail. A DFE
# step of 11 makes the update of a positive decision zero and that of a negative one -1, so
# the DFE taps only go down. Everything is read back at the rail by the closing read.
RAIL_PAIR_WORDS = (67, 71, 75, 79)
RAIL_STEPS = 6 << 4 | 11 << 8 | 2 << 12
RAIL_CROSSTALK_STEP = 6
RAIL_WORDS = 600


NEGATIVE_START = -0x7FF80 & 0xFFFFFFFF


def negative_rail_writes():
    start = NEGATIVE_START
    writes = []
    for pair in ALL_PAIRS:
        writes.append((lane_address(pair, lane.CONTROL), 1 | RAIL_STEPS))
        writes += [(lane_address(pair, lane.FFE_TAP + tap), start) for tap in range(FFE_TAPS)]
        writes += [(lane_address(pair, lane.DFE_TAP + tap), start) for tap in range(lane.DFE_TAPS)]
        writes += [(lane_address(pair, lane.ECHO_TAP + tap), start)
                   for tap in range(lane.ECHO_TAPS)]
    writes.append((crosstalk_address(crosstalk.CONTROL), 1 | RAIL_CROSSTALK_STEP << 4))
    writes += [(crosstalk_address(crosstalk.TAP + tap), start)
               for tap in range(4 * crosstalk.FILTERS)]
    return writes


def check_negative_rails(result):
    taps = {address for address, data in negative_rail_writes() if data == NEGATIVE_START}
    reads = dict(result.reads[0][1])
    if not taps <= set(reads):
        raise CaseError("the closing read leaves out a tap")
    for address in sorted(taps):
        data = reads[address]
        if data & 0xFFFFFFFF != 0xFFF80000:
            raise CaseError(f"tap at {address:03x} read {data & 0xFFFFFFFF:08x}, not at the "
                            f"negative rail")


def case_overflow_rails(final=True):
    """overflow, then every LMS accumulator at the negative rail."""
    released = case_overflow(final)
    writes = negative_rail_writes()
    mode = quiet_lines(released)
    settle = max(MODE_LANDING, ACCESS_CYCLES * (len(writes) + 1)) + MODE_SETTLE
    resumes = mode + settle + 8
    last = resumes + RAIL_WORDS
    builder = CaseBuilder("overflow_rails", last + TAIL, released.settings, 105, final=final,
                          strict=True)
    builder.echo_reads = True
    builder.gap(ALL_PAIRS, 0, resumes)
    builder.set_mode(mode, 1, writes=writes)
    builder.upstream[:, resumes:] = 3
    builder.finish(last)
    joined = JoinedCase("overflow_rails", released, builder, 3)
    first = released.lines + resumes

    def constant_words(stimulus):
        for pair, value in zip(ALL_PAIRS, RAIL_PAIR_WORDS):
            stimulus.samples[pair, 2 * first : 2 * (first + RAIL_WORDS)] = value
    joined.edits.append(constant_words)
    joined.check = check_negative_rails
    return joined


RELEASE_12_CASES = [case_enable_timing, case_skew_sweep, case_overflow_rails]


CASE_LIST = [case_workload, case_valid_gaps, case_skew, case_marker_loss, case_overflow,
             case_freeze, case_upstream_mode, case_tap_enable, case_core_reset, case_cfg_reset,
             case_wrapped_decisions]
ECHO_CASES = [case_echo_on, case_echo_toggle, case_echo_core_reset, case_echo_cfg_reset,
              case_echo_host, case_echo_workload]


def robust(builder, folder):
    """Replays a case as written and with every freedom that the bench or the RTL may take."""
    same = replay(folder)
    for count in (1, 2, 3):
        same &= replay(folder, (0, count))
    for line in np.flatnonzero(builder.action == ACTION_CONFIG_HELD):
        for count in (1, 2, 5):
            same &= replay(folder, (int(line) + 1, count))
    for label, offsets in timing_variants(builder):
        same &= replay(folder, timing=offsets, label=label)
    return same


def timing_variants(builder):
    """Landing cycles of the upstream_mode writes: all late together, or spread out."""
    sizes = {start: len(builder.blocks[start]) for start in builder.timing_blocks}
    if not sizes:
        return []
    variants = []
    for delay in (1, 7, 20, 41, MODE_LANDING):
        variants.append((f"with upstream_mode writes {delay} lines late",
                         {start: [delay] * size for start, size in sizes.items()}))
    for spacing in (3, 11, 22, 30):
        if max(sizes.values()) > 1:
            variants.append((f"with upstream_mode writes {spacing} lines apart",
                             {start: [1 + spacing * number for number in range(size)]
                              for start, size in sizes.items()}))
    return variants


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    parser.add_argument("--final", action="store_true",
                        help="write the final revision's cases, with the echo canceller")
    parser.add_argument("--output", type=Path,
                        help="folder that holds the case folders (tests/cases, or the patched "
                        "tree's with --final)")
    parser.add_argument("--robust", action="store_true",
                        help="also replay each case with extra invalid words where the bench "
                        "may add them, and with the upstream_mode writes moved")
    arguments = parser.parse_args()
    set_revision(arguments.final)
    if arguments.output is None:
        arguments.output = FINAL_CASES if arguments.final else CASES
    functions = CASE_LIST + (ECHO_CASES if arguments.final else [])
    # release 1.2's cases are written only when named, into the patch of their own
    if arguments.final:
        functions += [function for function in RELEASE_12_CASES
                      if function.__name__[len("case_"):] in arguments.names]
    total = 0
    status = 0
    for function in functions:
        name = function.__name__[len("case_"):]
        if arguments.names and name not in arguments.names:
            continue
        started = time.time()
        builder = function(final=arguments.final)
        builder.run()
        folder = arguments.output / name
        builder.write(folder)
        total += builder.lines
        print(f"{name}: {builder.lines} cycles, {time.time() - started:.1f} s")
        for line in builder.report():
            print("    " + line)
        if arguments.robust and not robust(builder, folder):
            status = 1
        if isinstance(builder, JoinedCase) and (arguments.output / builder.first.name).is_dir():
            same = released_part(arguments.output / builder.first.name, builder)
            print(f"    repeats {builder.first.name} as released: {'yes' if same else 'NO'}")
            status |= not same
    print(f"total stimulus {total} cycles")
    sys.exit(status)


if __name__ == "__main__":
    main()
