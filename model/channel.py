from dataclasses import dataclass, field

import numpy as np

MARKER_CODES = (0, 15, 0, 15, 0, 15, 0, 15)
MODULUS = 32.0
COUNTS_PER_LU = 4
GRID = 256


@dataclass
class ChannelSettings:
    precoder: tuple = (0.5,)
    residual: tuple = (0.12, 0.03)
    gain: float = 0.8
    delay: float = 6.0
    skew: tuple = (0, 3, 7, 5)
    fraction: tuple = (0.0, 0.3, 0.6, 0.15)
    rolloff: float = 0.5
    tail: float = 0.35
    fext: float = 0.06
    fext_lump: float = 0.85
    fext_position: tuple = field(default_factory=lambda: (0.5,) * 12)
    echo: float = 0.0
    echo_delay: float = 1.3
    echo_decay: float = 5.0
    echo_period: float = 9.0
    noise: float = 0.02


def raised_cosine(time, rolloff):
    time = np.asarray(time, dtype=float)
    value = np.sinc(time)
    denominator = 1.0 - (2.0 * rolloff * time) ** 2
    near = np.abs(denominator) < 1e-9
    safe = np.where(near, 1.0, denominator)
    value = value * np.cos(np.pi * rolloff * time) / safe
    return np.where(near, np.pi / 4.0 * np.sinc(1.0 / (2.0 * rolloff)), value)


class Channel:
    def __init__(self, settings):
        self.settings = settings

        # DISPERSION PULSE ON A FINE GRID
        step = 1.0 / GRID
        time = np.arange(-8.0, 16.0, step)
        shaped = raised_cosine(time, settings.rolloff)
        if settings.tail > 0:
            decay = np.arange(0.0, 8.0, step)
            kernel = np.exp(-decay / settings.tail)
            kernel /= kernel.sum()
            shaped = np.convolve(shaped, kernel)[: len(time)]
        peak = int(np.argmax(shaped))
        shaped = shaped / shaped[peak]
        self.grid_time = time - time[peak]
        self.dispersion = shaped

        # SYMBOL-RATE TARGET OF PRECODER AND RESIDUAL
        self.precoder = np.concatenate(([1.0], settings.precoder))
        self.target = np.convolve(self.precoder, np.concatenate(([1.0], settings.residual)))

        pulse = np.zeros_like(self.dispersion)
        for index, weight in enumerate(self.target):
            pulse += weight * np.interp(self.grid_time - index, self.grid_time, self.dispersion,
                                        left=0.0, right=0.0)
        self.pulse = pulse
        self.slope = np.gradient(pulse, step)

    def _sampled(self, shape, delay, length):
        time = np.arange(length) / 2.0 - delay
        return np.interp(time, self.grid_time, shape, left=0.0, right=0.0)

    def pair_delay(self, pair):
        return self.settings.delay + self.settings.skew[pair] + self.settings.fraction[pair]

    def echo_kernel(self, span=64):
        """Echo of one upstream symbol at the ADC, a decaying ring of raised-cosine pulses."""
        settings = self.settings
        time = np.arange(span) / 2.0 - settings.echo_delay
        kernel = np.zeros(span)
        for lag in range(24):
            weight = np.exp(-lag / settings.echo_decay) * np.cos(2.0 * np.pi * lag
                                                                 / settings.echo_period)
            kernel += weight * raised_cosine(time - lag, settings.rolloff)
        return settings.echo * kernel

    # TRANSMITTER
    def precode(self, codes):
        levels = 2.0 * np.asarray(codes, dtype=float) - 15.0
        taps = self.precoder[1:]
        sent = np.zeros(len(levels))
        for index in range(len(levels)):
            value = levels[index]
            for lag, weight in enumerate(taps, start=1):
                if index - lag >= 0:
                    value -= weight * sent[index - lag]
            sent[index] = (value + 16.0) % MODULUS - 16.0
        unwrapped = np.convolve(sent, self.precoder)[: len(sent)]
        return sent, np.rint(unwrapped).astype(int)

    # RECEIVER FRONT END
    def receive(self, sent, first_index, words, upstream, noise, rng, transmitting=None):
        """sent[p][i] is transmit symbol first_index + i, noise[p][k] the rms noise of word k.

        transmitting[p][k] tells whether the upstream transmitter sends u[k] on pair p, so that
        it echoes. The echo of every pair in lu per sample is kept in self.echo_signal.
        """
        settings = self.settings
        pairs = len(sent)
        samples = 2 * words
        offset = -2 * first_index
        length = samples + offset

        upsampled = []
        for pair in range(pairs):
            trace = np.zeros(length)
            count = min(len(sent[pair]), (length + 1) // 2)
            trace[0 : 2 * count : 2] = sent[pair][:count]
            upsampled.append(trace)

        span = int(2 * (max(self.pair_delay(p) for p in range(pairs)) + 24))
        received = np.zeros((pairs, samples))
        self.echo_signal = np.zeros((pairs, samples))
        for victim in range(pairs):
            kernel = settings.gain * self._sampled(self.pulse, self.pair_delay(victim), span)
            signal = np.convolve(upsampled[victim], kernel)[offset : offset + samples]

            # far-end crosstalk, a lump between the two pair delays and the rest spread
            for aggressor in range(pairs):
                if aggressor == victim:
                    continue
                number = 3 * victim + (aggressor if aggressor < victim else aggressor - 1)
                start = self.pair_delay(victim)
                end = self.pair_delay(aggressor)
                lump = start + settings.fext_position[number] * (end - start)
                coupling = settings.fext * settings.gain * (0.6 + 0.4 * ((number * 7) % 5) / 4.0)
                kernel = settings.fext_lump * self._sampled(self.slope, lump, span)
                spread = np.linspace(start, end, 9)
                for point in spread:
                    kernel += (1.0 - settings.fext_lump) / len(spread) * self._sampled(
                        self.slope, point, span)
                coupled = np.convolve(upsampled[aggressor], kernel)[offset : offset + samples]
                signal += coupling * coupled

            if settings.echo:
                echo = np.zeros(samples)
                echo[0::2] = 2.0 * np.asarray(upstream[victim][:words], dtype=float) - 3.0
                if transmitting is not None:
                    echo[0::2] *= transmitting[victim][:words]
                self.echo_signal[victim] = np.convolve(echo, self.echo_kernel())[:samples]
                signal += self.echo_signal[victim]

            level = np.repeat(np.asarray(noise[victim], dtype=float), 2)
            signal += rng.standard_normal(samples) * level
            received[victim] = signal

        counts = np.rint(received * COUNTS_PER_LU)
        return np.clip(counts, -128, 127).astype(np.int64)
