from collections import deque

import numpy as np

from fixedpoint import ACCUMULATOR_MAX, ACCUMULATOR_MIN, lms_delta, wrap

# CROSSTALK REGISTER WORDS
CONTROL = 0x00
FILTER_ENABLE = 0x01
OFFSET = 0x10
TAP = 0x40

PAIRS = 4
FILTERS = 12
TAPS = 4
DELAY = 11


def filter_number(victim, aggressor):
    return 3 * victim + (aggressor if aggressor < victim else aggressor - 1)


def aggressors_of(victim):
    return [pair for pair in range(PAIRS) if pair != victim]


class Crosstalk:
    def __init__(self):
        self.reset()

    def reset(self):
        self.adapt_enable = 0
        self.step = 8
        self.filter_enable = 0xFFF
        self.offset_code = [3] * FILTERS
        self.taps = np.zeros((FILTERS, TAPS), dtype=np.int64)
        self.pending = [deque() for _ in range(PAIRS)]
        self.changed = np.full((FILTERS, TAPS), -(1 << 30))

    # REGISTER ACCESS
    def write(self, word, data):
        if word == CONTROL:
            self.adapt_enable = data & 1
            self.step = (data >> 4) & 0xF
        elif word == FILTER_ENABLE:
            self.filter_enable = data & 0xFFF
        elif OFFSET <= word < OFFSET + FILTERS:
            self.offset_code[word - OFFSET] = min(data & 7, 6)
        elif TAP <= word < TAP + FILTERS * TAPS:
            number, tap = divmod(word - TAP, TAPS)
            victim = number // 3
            # the model cannot place a host write between LMS updates that are still in flight
            enabled = self.filter_enable >> number & 1
            if enabled and any(update[1][number % 3 * TAPS + tap] for update in self.pending[victim]):
                raise RuntimeError("crosstalk tap written while an update is pending")
            self.taps[number, tap] = wrap(data, 20)

    def read(self, word):
        if word == CONTROL:
            return self.adapt_enable | self.step << 4
        if word == FILTER_ENABLE:
            return self.filter_enable
        if OFFSET <= word < OFFSET + FILTERS:
            return self.offset_code[word - OFFSET]
        if TAP <= word < TAP + FILTERS * TAPS:
            number, tap = divmod(word - TAP, TAPS)
            return int(self.taps[number, tap]) & 0xFFFFFFFF
        return 0

    def last_change(self, word):
        if TAP <= word < TAP + FILTERS * TAPS:
            number, tap = divmod(word - TAP, TAPS)
            return int(self.changed[number, tap])
        return -(1 << 30)

    # A filter's enable is read when an update is written to its taps, so a cleared bit also
    # stops the updates still in the pipeline.
    def settle(self, victim, index):
        queue = self.pending[victim]
        first = 3 * victim
        enables = np.array([(self.filter_enable >> (first + position)) & 1 for position in range(3)])
        while queue and queue[0][0] <= index - DELAY:
            symbol, update = queue.popleft()
            update = update.reshape(3, TAPS) * enables[:, None]
            block = self.taps[first : first + 3]
            np.clip(block + update, ACCUMULATOR_MIN, ACCUMULATOR_MAX, out=block)
            self.changed[first : first + 3][update != 0] = symbol + DELAY

    def offset(self, number):
        return 4 * self.offset_code[number] - 12

    # CORRECTION
    def correct(self, victim, index, even, valid):
        """even[p] and valid[p] are the aggressor samples x_p[2m] and their valid bits by word m."""
        self.settle(victim, index)
        first = 3 * victim

        regressors = np.zeros(3 * TAPS, dtype=np.int64)
        window_valid = True
        length = len(even[0])
        for position, aggressor in enumerate(aggressors_of(victim)):
            start = index - self.offset(first + position)
            for tap in range(TAPS):
                word = start - tap
                if 0 <= word < length:
                    regressors[position * TAPS + tap] = even[aggressor][word]
                    window_valid = window_valid and bool(valid[aggressor][word])
                else:
                    window_valid = False
        coefficients = (self.taps[first : first + 3] >> 8).reshape(-1)
        correction = wrap(int(np.dot(coefficients, regressors)) >> 9, 12)
        return correction, window_valid, regressors

    # JOINT LMS
    def adapt(self, victim, index, sign, exponent, freeze, regressors):
        if freeze or sign == 0 or not self.adapt_enable:
            return
        delta = lms_delta(regressors, exponent, self.step)
        self.pending[victim].append((index, -sign * delta))
