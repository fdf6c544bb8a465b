import numpy as np

from eqc_model import APERTURES, prbs_symbols

AMPLITUDE = 40
NOISE = 2.5

# transmitted symbol i is training symbol i + OFFSET, which lines the centre tap (16 samples)
# plus the mean aperture delay (6 samples) up with the generator
OFFSET = 11
DELAYS = (3, 0, 7, 12, 6, 9, 2, 10)
FIRST_TAP = -1


class Aperture:
    def __init__(self, delay, taps, phase, gain):
        self.delay = delay
        self.taps = np.asarray(taps, dtype=complex)
        self.phase = phase
        self.gain = gain


def make_apertures(seed=11, delays=DELAYS):
    generator = np.random.RandomState(seed)
    result = []
    for delay in delays:
        pre = generator.uniform(0.05, 0.15) * np.exp(1j * generator.uniform(0, 2 * np.pi))
        post = generator.uniform(0.15, 0.35) * np.exp(1j * generator.uniform(0, 2 * np.pi))
        tail = generator.uniform(0.0, 0.12) * np.exp(1j * generator.uniform(0, 2 * np.pi))
        taps = np.array([pre, 1.0, post, tail])
        taps /= np.sqrt(np.sum(np.abs(taps) ** 2))
        phase = generator.uniform(-0.4, 0.4)
        gain = generator.uniform(0.85, 1.1)
        result.append(Aperture(delay, taps, phase, gain))
    return result


def transmit(first, count, offset, amplitude):
    # symbol i sits on sample 2i, and odd samples lie halfway between their neighbours
    symbols = np.arange(first // 2 - 1, (first + count) // 2 + 2)
    real, imag = prbs_symbols(2 * (symbols + offset))
    values = amplitude * (real + 1j * imag)
    wave = np.zeros(2 * len(symbols), dtype=complex)
    wave[0::2] = values
    wave[1:-1:2] = 0.5 * (values[:-1] + values[1:])
    start = first - 2 * symbols[0]
    return wave[start:start + count]


class Channel:
    def __init__(self, apertures=None, amplitude=AMPLITUDE, noise=NOISE, offset=OFFSET, seed=5):
        self.apertures = apertures if apertures is not None else make_apertures()
        self.amplitude = amplitude
        self.noise = noise
        self.offset = offset
        self.seed = seed

    def clean_signal(self, first, count):
        reach = max(a.delay for a in self.apertures) + 4
        wave = transmit(first - reach, count + reach + 2, self.offset, self.amplitude)
        result = np.zeros((APERTURES, count), dtype=complex)
        for index, aperture in enumerate(self.apertures):
            received = np.zeros(count, dtype=complex)
            for k, tap in enumerate(aperture.taps):
                shift = reach - aperture.delay - (k + FIRST_TAP)
                received += tap * wave[shift:shift + count]
            result[index] = aperture.gain * np.exp(1j * aperture.phase) * received
        return result

    def samples(self, first, count):
        signal = self.clean_signal(first, count)

        # one noise stream per aperture, so a longer run keeps the samples of a shorter one
        for aperture in range(APERTURES):
            generator = np.random.RandomState(self.seed * 101 + aperture)
            noise = generator.normal(size=(count, 2))
            signal[aperture] += self.noise * (noise[:, 0] + 1j * noise[:, 1])
        real = np.floor(signal.real + 0.5).astype(np.int64)
        imag = np.floor(signal.imag + 0.5).astype(np.int64)
        clipped = int(np.count_nonzero((real < -128) | (real > 127) | (imag < -128) | (imag > 127)))
        return np.clip(real, -128, 127), np.clip(imag, -128, 127), clipped


def filler(shape, seed):
    values = np.zeros((2,) + shape, dtype=np.int64)
    for aperture in range(shape[0]):
        generator = np.random.RandomState(seed * 101 + aperture)
        values[:, aperture] = generator.randint(-128, 128, (shape[1], 2)).T
    return values[0], values[1]
