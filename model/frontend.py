from dataclasses import dataclass, field

from model import tables
from model.fixed import fits, sat, signed

PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
TILT_STEP = 1 << 21

# a half is weak when the CORDIC's final x is below this power of two
NO_PREAMBLE_THRESHOLD = 1 << 13


def derotate(sample, phi):
    index = (phi >> 16) & 0xFF
    c = tables.NCO_COS[index]
    s = tables.NCO_SIN[index]
    i_value, q_value = sample
    return (sat((i_value * c - q_value * s) >> 7, -128, 127),
            sat((i_value * s + q_value * c) >> 7, -128, 127))


def preamble_reference():
    reference = []
    v = p = 0
    for u in tables.PREAMBLE_BITS:
        for k in (0, 1):
            i_value, q_value = tables.R[p, u, k]
            reference.append((-i_value, -q_value) if v else (i_value, q_value))
        v, p = v ^ p, u
    return reference


PREAMBLE_REFERENCE = preamble_reference()


def correlate(z, first, last):
    re = im = 0
    for m in range(first, last):
        z_i, z_q = z[m]
        t_i, t_q = PREAMBLE_REFERENCE[m]
        re += z_i * t_i + z_q * t_q
        im += z_q * t_i - z_i * t_q
    assert fits(re, 18) and fits(im, 18)
    return re, im


def correlations(padded):
    z = [derotate(padded[m], (m * TILT_STEP) & PHASE_MASK) for m in range(tables.PREAMBLE_SAMPLES)]
    return z, correlate(z, 0, 32), correlate(z, 32, 64)


def cordic(vector):
    x, y = vector
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 0x8000
    for i in range(tables.CORDIC_STEPS):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + tables.ATAN[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - tables.ATAN[i]
        assert fits(x, 20) and fits(y, 20)
    return angle & 0xFFFF, x


def weak(magnitude, threshold=NO_PREAMBLE_THRESHOLD):
    return int(magnitude < threshold)


@dataclass
class FrontEndResult:
    length: int
    freq_en: int
    phase_en: int
    preamble: list
    corr_a: tuple
    corr_b: tuple
    angle_a: int
    angle_b: int
    magnitude_a: int
    magnitude_b: int
    delta: int
    frequency: int
    phase: int
    data: list = field(repr=False)

    @property
    def status_phase(self):
        return (self.phase >> 16) & 0xFF

    @property
    def no_preamble(self):
        return weak(self.magnitude_a) & weak(self.magnitude_b)

    @property
    def samples(self):
        return self.preamble + self.data

    def worker_words(self, workers=4):
        per_worker = tables.DATA_SYMBOLS // workers
        words = []
        for w in range(workers):
            block = []
            for i in range(per_worker // 2):
                word = 0
                for slot in range(4):
                    i_value, q_value = self.data[4 * (per_worker // 2 * w + i) + slot]
                    word |= (((i_value & 0xFF) << 8) | (q_value & 0xFF)) << (16 * slot)
                block.append(word)
            words.append(block)
        return words

    def symbol_samples(self, n):
        return self.data[2 * n], self.data[2 * n + 1]


def front_end(samples, freq_en=1, phase_en=1):
    length = len(samples)
    assert 0 < length <= tables.SAMPLES_PER_BURST
    padded = list(samples) + [(0, 0)] * (tables.SAMPLES_PER_BURST - length)

    z, corr_a, corr_b = correlations(padded)
    angle_a, magnitude_a = cordic(corr_a)
    angle_b, magnitude_b = cordic(corr_b)

    delta = signed(angle_b - angle_a, 16) if freq_en else 0
    frequency = 8 * delta
    phase = (((angle_a << 8) - 124 * delta) & PHASE_MASK) if phase_en else 0

    data = []
    for m in range(tables.PREAMBLE_SAMPLES, tables.SAMPLES_PER_BURST):
        phi = (m * (TILT_STEP - frequency) - phase) & PHASE_MASK
        data.append(derotate(padded[m], phi))

    return FrontEndResult(length, freq_en, phase_en, z, corr_a, corr_b, angle_a, angle_b,
                          magnitude_a, magnitude_b, delta, frequency, phase, data)
