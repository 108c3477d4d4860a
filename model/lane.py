from collections import deque
from dataclasses import dataclass

import numpy as np

from fixedpoint import (ACCUMULATOR_MAX, ACCUMULATOR_MIN, dfe_term, lms_delta, quantize_error,
                        slice_input, unwrap, wrap)

# LANE REGISTER WORDS
CONTROL = 0x00
FFE_ENABLE = 0x01
DFE_ENABLE = 0x02
ECHO_ENABLE = 0x03
ERASE_THRESHOLD = 0x04
MONITOR_WINDOW = 0x05
MONITOR_LOW = 0x06
MONITOR_HIGH = 0x07
STATUS = 0x08
MONITOR_SUM = 0x09
FFE_LENGTH = 0x0A
FFE_TAP = 0x20
DFE_TAP = 0x38
ECHO_TAP = 0x40

DFE_TAPS = 4
ECHO_TAPS = 24
FFE_DELAY = 23
DFE_DELAY = 5
ECHO_DELAY = 7


@dataclass
class Symbol:
    code: int
    erasure: bool
    error: int
    unwrapped: int
    valid: bool        # dv
    hold: bool         # lane taps held, also crosstalk_freeze
    sign: int          # quantized error towards the crosstalk partition, 0 when no update
    exponent: int
    window_valid: bool = True    # wv
    estimate: int = 0            # ec
    echo_active: bool = False
    echo_valid: bool = True      # ev


class Lane:
    def __init__(self, ffe_taps=16, final=False):
        if ffe_taps % 2 or not 12 <= ffe_taps <= 20:
            raise ValueError("FFE_TAPS must be even, 12 to 20")
        self.ffe_taps = ffe_taps
        self.final = final
        self.reset()

    def reset(self):
        # REGISTERS
        self.adapt_enable = 0
        self.ffe_step = 8
        self.dfe_step = 8
        self.echo_step = 2 if self.final else 8
        self.ffe_enable = (1 << self.ffe_taps) - 1
        self.dfe_enable = 0xF
        self.echo_enable = (1 << ECHO_TAPS) - 1
        self.erase_threshold = 32
        self.monitor_window = 8
        self.monitor_low = 0
        self.monitor_high = 0xFFFFFF

        # ACCUMULATORS AND PENDING UPDATES
        self.ffe = np.zeros(self.ffe_taps, dtype=np.int64)
        self.dfe = np.zeros(DFE_TAPS, dtype=np.int64)
        self.echo = np.zeros(ECHO_TAPS, dtype=np.int64)
        self.ffe_pending = deque()
        self.dfe_pending = deque()
        self.echo_pending = deque()
        self.ffe_changed = np.full(self.ffe_taps, -(1 << 30))
        self.dfe_changed = np.full(DFE_TAPS, -(1 << 30))
        self.echo_changed = np.full(ECHO_TAPS, -(1 << 30))

        # DECISION HISTORY
        self.previous_level = 1
        self.previous_base = 0
        self.decisions = [0] * DFE_TAPS       # D[k-1] .. D[k-4]
        self.window_valid = [False] * DFE_TAPS

        # MONITOR
        self.frozen = False
        self.converged = False
        self.monitor_count = 0
        self.monitor_total = 0
        self.monitor_sum = 0
        self.status_changed = -(1 << 30)
        self.sum_changed = -(1 << 30)
        self.windows = []                     # (symbol, sum, frozen, converged)

        # ECHO MODE TAGS, m[k] .. m[k-23]
        self.tags = [False] * ECHO_TAPS

    # REGISTER ACCESS
    def write(self, word, data):
        if word == CONTROL:
            self.adapt_enable = data & 1
            self.ffe_step = (data >> 4) & 0xF
            self.dfe_step = (data >> 8) & 0xF
            self.echo_step = (data >> 12) & 0xF
        elif word == FFE_ENABLE:
            self.ffe_enable = data & ((1 << self.ffe_taps) - 1)
        elif word == DFE_ENABLE:
            self.dfe_enable = data & 0xF
        elif word == ECHO_ENABLE:
            if self.final:
                self.echo_enable = data & 0xFFFFFF
        elif word == ERASE_THRESHOLD:
            self.erase_threshold = data & 0x3F
        elif word == MONITOR_WINDOW:
            self.monitor_window = data & 0xF
        elif word == MONITOR_LOW:
            self.monitor_low = data & 0xFFFFFF
        elif word == MONITOR_HIGH:
            self.monitor_high = data & 0xFFFFFF
        elif FFE_TAP <= word < FFE_TAP + self.ffe_taps:
            self._write_tap(self.ffe, self.ffe_pending, word - FFE_TAP, data,
                            self.ffe_enable >> (word - FFE_TAP) & 1)
        elif DFE_TAP <= word < DFE_TAP + DFE_TAPS:
            self._write_tap(self.dfe, self.dfe_pending, word - DFE_TAP, data,
                            self.dfe_enable >> (word - DFE_TAP) & 1)
        elif ECHO_TAP <= word < ECHO_TAP + ECHO_TAPS and self.final:
            self._write_tap(self.echo, self.echo_pending, word - ECHO_TAP, data,
                            self.echo_enable >> (word - ECHO_TAP) & 1)

    @staticmethod
    def _write_tap(accumulators, pending, index, data, enabled):
        # the model cannot place a host write between LMS updates that are still in flight
        if enabled and any(update[1][index] for update in pending):
            raise RuntimeError("tap written while an update is pending")
        accumulators[index] = wrap(data, 20)

    def read(self, word):
        if word == CONTROL:
            return (self.adapt_enable | self.ffe_step << 4 | self.dfe_step << 8
                    | self.echo_step << 12)
        if word == FFE_ENABLE:
            return self.ffe_enable
        if word == DFE_ENABLE:
            return self.dfe_enable
        if word == ECHO_ENABLE:
            return self.echo_enable if self.final else 0
        if word == ERASE_THRESHOLD:
            return self.erase_threshold
        if word == MONITOR_WINDOW:
            return self.monitor_window
        if word == MONITOR_LOW:
            return self.monitor_low
        if word == MONITOR_HIGH:
            return self.monitor_high
        if word == STATUS:
            # the FIFO bits come from the alignment walk after the run
            return int(self.frozen) | int(self.converged) << 1
        if word == MONITOR_SUM:
            return self.monitor_sum
        if word == FFE_LENGTH:
            return self.ffe_taps
        if FFE_TAP <= word < FFE_TAP + self.ffe_taps:
            return int(self.ffe[word - FFE_TAP]) & 0xFFFFFFFF
        if DFE_TAP <= word < DFE_TAP + DFE_TAPS:
            return int(self.dfe[word - DFE_TAP]) & 0xFFFFFFFF
        if ECHO_TAP <= word < ECHO_TAP + ECHO_TAPS and self.final:
            return int(self.echo[word - ECHO_TAP]) & 0xFFFFFFFF
        return 0

    # LMS
    # The tap enables are read when an update is written to its accumulator, not when its
    # symbol is taken, so a cleared bit also stops the updates still in the pipeline. Here an
    # update is written when it joins the coefficient, which for the DFE and echo taps comes
    # earlier than the RTL's edge 24, so cases keep the cleared taps quiet around the write.
    @staticmethod
    def _apply_due(accumulators, pending, changed, index, delay, enable):
        mask = (enable >> np.arange(len(accumulators))) & 1
        while pending and pending[0][0] <= index - delay:
            symbol, update = pending.popleft()
            update = update * mask
            np.clip(accumulators + update, ACCUMULATOR_MIN, ACCUMULATOR_MAX, out=accumulators)
            changed[update != 0] = symbol + delay

    def settle(self, index):
        self._apply_due(self.ffe, self.ffe_pending, self.ffe_changed, index, FFE_DELAY,
                        self.ffe_enable)
        self._apply_due(self.dfe, self.dfe_pending, self.dfe_changed, index, DFE_DELAY,
                        self.dfe_enable)
        self._apply_due(self.echo, self.echo_pending, self.echo_changed, index, ECHO_DELAY,
                        self.echo_enable)

    def last_change(self, word):
        if FFE_TAP <= word < FFE_TAP + self.ffe_taps:
            return int(self.ffe_changed[word - FFE_TAP])
        if DFE_TAP <= word < DFE_TAP + DFE_TAPS:
            return int(self.dfe_changed[word - DFE_TAP])
        if ECHO_TAP <= word < ECHO_TAP + ECHO_TAPS:
            return int(self.echo_changed[word - ECHO_TAP])
        if word == STATUS:
            return self.status_changed
        if word == MONITOR_SUM:
            return self.sum_changed
        return -(1 << 30)

    # SYMBOL
    def step(self, index, window, filter_valid, correction, correction_valid, upstream,
             upstream_mode):
        """window holds x[2k+1-n] for n = 0 .. FFE_TAPS-1, upstream holds u[k-t] for t = 0 .. 23.

        upstream_mode is the mode registered with word k, its tag m[k].
        """
        self.settle(index)

        # FFE
        coefficients = self.ffe >> 8
        output = wrap(int(np.dot(coefficients, window)) >> 7, 12)

        # ECHO ESTIMATE
        estimate = 0
        echo_active = False
        echo_valid = True
        if self.final:
            self.tags = [bool(upstream_mode)] + self.tags[:-1]
            echo_active = all(self.tags)
            echo_valid = echo_active or not any(self.tags)
            if echo_active:
                values = 2 * upstream - 3
                estimate = wrap(int(np.dot(self.echo >> 8, values)) >> 3, 12)

        # SLICER SUM AND VALIDITY
        total = wrap(output + correction + estimate, 12)
        window_valid = filter_valid and correction_valid and echo_valid
        valid = window_valid and all(self.window_valid)

        # RESIDUAL DFE AND SLICE
        taps = [int(value) >> 10 for value in self.dfe]
        decisions = self.decisions
        base = wrap(total - dfe_term(taps[3], decisions[3]) - dfe_term(taps[2], decisions[2])
                    - dfe_term(taps[1], decisions[1]), 12)
        feedback = unwrap(self.previous_level, self.previous_base)
        selected = wrap(base - dfe_term(taps[0], feedback), 12)
        _, code, level, error = slice_input(selected)
        unwrapped = unwrap(level, base)

        # ERASURE AND HOLD
        hold = self.frozen or not self.adapt_enable or (upstream_mode and not self.final)
        erasure = (not valid) or abs(error) > self.erase_threshold or not self.converged
        sign, exponent = quantize_error(error)
        update = valid and not hold and sign != 0

        # LMS UPDATES
        if update:
            delta = lms_delta(window, exponent, self.ffe_step)
            self.ffe_pending.append((index, -sign * delta))
            regressors = np.array(decisions, dtype=np.int64)
            delta = lms_delta(regressors, exponent, self.dfe_step)
            self.dfe_pending.append((index, sign * delta))
            if echo_active:
                delta = lms_delta(2 * upstream - 3, exponent, self.echo_step)
                self.echo_pending.append((index, -sign * delta))

        # MONITOR
        if valid:
            self.monitor_count += 1
            self.monitor_total += abs(error)
            if self.monitor_count >= 1 << self.monitor_window:
                window_sum = self.monitor_total
                state = (self.frozen, self.converged)
                if self.frozen:
                    if window_sum > self.monitor_high:
                        self.frozen = False
                elif window_sum < self.monitor_low:
                    self.frozen = True
                self.converged = window_sum <= self.monitor_high
                if (self.frozen, self.converged) != state:
                    self.status_changed = index
                if window_sum != self.monitor_sum:
                    self.sum_changed = index
                self.monitor_sum = window_sum
                self.windows.append((index, window_sum, self.frozen, self.converged))
                self.monitor_count = 0
                self.monitor_total = 0

        # HISTORY
        self.previous_level = level
        self.previous_base = base
        self.decisions = [unwrapped] + decisions[:-1]
        self.window_valid = [window_valid] + self.window_valid[:-1]

        return Symbol(code, erasure, error, unwrapped, valid, hold,
                      sign if (valid and not hold) else 0, exponent, window_valid, estimate,
                      echo_active, echo_valid)
