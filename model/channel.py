import numpy as np

from lane_model import INIT_TAPS, SAMPLE_MAX, SAMPLE_MIN, WORD_SAMPLES, level

# Pulse responses at the symbol rate, precursor first
SHORT_REACH = (-0.05, 1.0, 0.25, 0.08, 0.03)
LONG_REACH = (-0.06, 1.0, 0.5, 0.16, 0.06, 0.02)

# ADC codes per level step of the main cursor. With this gain the reset main
# tap (48, or 1.5) puts the cursor on the target grid of 16 per step.
GAIN = 16 * 32 / max(INIT_TAPS)

# Decisions lag the data by one symbol, because the main cursor sits at FFE tap 1.
DELAY = 1

GRAY = np.array([0, 1, 3, 2])


class Channel:
    def __init__(self, seed, pulse=SHORT_REACH, noise=0.7, gain=GAIN):
        self.generator = np.random.default_rng(seed)
        self.pulse = np.asarray(pulse, dtype=float)
        self.noise = noise
        self.gain = gain
        self.data = np.zeros(0, dtype=np.int64)
        self.levels = np.zeros(len(pulse) - 1, dtype=np.int64)
        self.precoded = 0
        self.sent = 0

    def extend(self, count):
        data = self.generator.integers(0, 4, count)
        precoded = np.empty(count, dtype=np.int64)
        state = self.precoded
        for n, value in enumerate(data):
            state = (value - state) % 4
            precoded[n] = state
        self.precoded = state
        self.data = np.concatenate([self.data, data])
        self.levels = np.concatenate([self.levels, level(precoded)])

    def words(self, count):
        total = count * WORD_SAMPLES
        needed = self.sent + total + 1 - len(self.data)
        if needed > 0:
            self.extend(needed)

        # sample n sees s[n+1] through the precursor and s[n] through the main cursor
        span = len(self.pulse)
        history = self.levels[self.sent + 1:self.sent + total + span]
        window = np.lib.stride_tricks.sliding_window_view(history, span)
        analog = self.gain * (window[:, ::-1] * self.pulse).sum(axis=1)
        analog += self.generator.normal(0.0, self.noise, total)
        self.sent += total

        samples = np.clip(np.floor(analog + 0.5), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
        return samples.reshape(count, WORD_SAMPLES)

    def gray(self, first, count):
        return GRAY[self.data[first:first + count]]
