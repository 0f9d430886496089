import math

import numpy as np

from model import tables
from model.fixed import sat


def encode(info_bits):
    assert len(info_bits) == tables.INFO_BITS
    u = list(info_bits) + [0, 0]
    coded = []
    s1 = s2 = 0
    for bit in u:
        coded.append(bit ^ s2)
        coded.append(bit ^ s1 ^ s2)
        s1, s2 = bit, s1
    assert (s1, s2) == (0, 0)
    return coded


def symbol_bits(info_bits):
    coded = encode(info_bits)
    data = [coded[tables.PI_INVERSE[n]] for n in range(tables.DATA_SYMBOLS)]
    return list(tables.PREAMBLE_BITS) + data


def modulate(bits):
    samples = []
    v = p = 0
    for n, u in enumerate(bits):
        for k in (0, 1):
            m = 2 * n + k
            phase = math.pi * v + tables.tilted_phase(p, u, k) - math.pi * m / 4
            samples.append(complex(math.cos(phase), math.sin(phase)))
        v, p = v ^ p, u
    return samples


def channel(samples, rng, gain=64, sigma=0.0, frequency=0.0, phase=0.0):
    signal = np.asarray(samples, dtype=complex)
    m = np.arange(len(signal))
    received = gain * signal * np.exp(1j * (2 * math.pi * frequency * m + phase))
    if sigma > 0:
        received = received + sigma * (rng.standard_normal(len(signal)) + 1j * rng.standard_normal(len(signal)))
    result = []
    for value in received:
        i_value = sat(math.floor(value.real + 0.5), -128, 127)
        q_value = sat(math.floor(value.imag + 0.5), -128, 127)
        result.append((i_value, q_value))
    return result


def random_info(rng):
    return [int(bit) for bit in rng.integers(0, 2, tables.INFO_BITS)]


def burst(info_bits, rng, **channel_options):
    return channel(modulate(symbol_bits(info_bits)), rng, **channel_options)


def pack_sample(sample):
    i_value, q_value = sample
    return ((i_value & 0xFF) << 8) | (q_value & 0xFF)


def unpack_sample(word):
    i_value = (word >> 8) & 0xFF
    q_value = word & 0xFF
    return (i_value - 256 if i_value > 127 else i_value, q_value - 256 if q_value > 127 else q_value)
