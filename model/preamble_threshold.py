import argparse
import math
import sys
from pathlib import Path

import numpy as np

from model import tables
from model.framing import frame
from model.frontend import NO_PREAMBLE_THRESHOLD, correlations, cordic, weak
from model.gen_cases import CASES, CASES_FOLDER, TEN_DB_SIGMA, read_descriptors, read_stream
from model.transmitter import channel, modulate

NOISE_SIGMA = 9.0
NOISE_SEED = 2001
SIGNAL_SEED = 2002
SIGMA_STEPS = (0.5, 0.1)
SIGMA_LIMIT = 128.0

# The estimator has no stated frequency range, so the range of the model's noiseless burst
# tests is used.
FREQUENCY_LIMIT = 0.003

# The flag depends on samples 0 to 63 only, and the modulator is causal, so only the
# preamble of a burst is made.
PREAMBLE_SIGNAL = modulate(tables.PREAMBLE_BITS)
SILENCE = [0j] * tables.PREAMBLE_SAMPLES


def magnitudes(samples):
    padded = list(samples[:tables.PREAMBLE_SAMPLES])
    padded += [(0, 0)] * (tables.PREAMBLE_SAMPLES - len(padded))
    _, corr_a, corr_b = correlations(padded)
    return cordic(corr_a)[1], cordic(corr_b)[1]


def noise_slot(slot, sigma):
    # the same draws at every sigma, so that the search sees one set of slots scaled
    rng = np.random.default_rng([NOISE_SEED, slot])
    return channel(SILENCE, rng, gain=0, sigma=sigma)


def signal_slot(slot):
    rng = np.random.default_rng([SIGNAL_SEED, slot])
    frequency = rng.uniform(-FREQUENCY_LIMIT, FREQUENCY_LIMIT)
    phase = rng.uniform(-math.pi, math.pi)
    return channel(PREAMBLE_SIGNAL, rng, sigma=TEN_DB_SIGMA, frequency=frequency, phase=phase)


# the flag's own cases put bursts on both sides of the threshold on purpose
FLAG_CASES = ("preamble", "preamble_lengths")


def case_bursts(folder):
    for name in CASES:
        if name in FLAG_CASES:
            continue
        bursts, _ = frame(read_stream(folder / name), read_descriptors(folder / name))
        for burst in bursts:
            yield name, burst


# each set is its name and a list of (label, half magnitudes)
def flagged_sets(slots):
    noise = [("slot %d" % slot, magnitudes(noise_slot(slot, NOISE_SIGMA))) for slot in range(slots)]
    silent = [("slot %d" % slot, magnitudes(channel(SILENCE, None, gain=0))) for slot in range(slots)]
    return [("noise-only, sigma %.1f" % NOISE_SIGMA, noise), ("silent", silent)]


def clear_sets(slots, folder):
    signal = [("burst %d" % slot, magnitudes(signal_slot(slot))) for slot in range(slots)]
    cases = [("%s %04X" % (name, burst.descriptor & 0xFFFF), magnitudes(burst.samples))
             for name, burst in case_bursts(folder) if burst.length >= tables.PREAMBLE_SAMPLES]
    return [("10 dB bursts", signal), ("test-case bursts", cases)]


def all_flagged(slots, sigma, threshold):
    for slot in range(slots):
        level = max(magnitudes(noise_slot(slot, sigma)))
        if level >= threshold:
            return slot, level
    return None


def largest_flagged_sigma(slots, threshold):
    # upward in coarse steps, then in fine steps from the last level that passed
    sigma = NOISE_SIGMA
    miss = all_flagged(slots, sigma, threshold)
    if miss is not None:
        return None, sigma, miss
    first_miss = None
    for step in SIGMA_STEPS:
        while round(sigma + step, 3) <= SIGMA_LIMIT:
            trial = round(sigma + step, 3)
            trial_miss = all_flagged(slots, trial, threshold)
            if trial_miss is not None:
                first_miss, miss = trial, trial_miss
                break
            sigma = trial
    return sigma, first_miss, miss


def ratio(numerator, denominator):
    return "%.2f (%.1f dB)" % (numerator / denominator, 20 * math.log10(numerator / denominator)) \
        if numerator and denominator else "unbounded"


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--threshold", type=int, default=NO_PREAMBLE_THRESHOLD)
    parser.add_argument("--slots", type=int, default=1000)
    parser.add_argument("--cases", type=Path, default=CASES_FOLDER)
    args = parser.parse_args(argv)
    threshold = args.threshold

    print("threshold %d on the CORDIC's final x of each half" % threshold)
    print("%d slots a set, 10 dB bursts at frequency offsets -%.3f to %.3f cycles per sample"
          % (args.slots, FREQUENCY_LIMIT, FREQUENCY_LIMIT))
    print()
    print("%-24s %6s  %-28s %-16s %s" % ("set", "slots", "nearest, max(x_a, x_b)", "margin", "wrong side"))
    failures = 0

    # flag must be set: both halves weak
    for name, members in flagged_sets(args.slots):
        levels = [(max(pair), label) for label, pair in members]
        nearest, label = max(levels)
        wrong = [label for label, (a, b) in members if not weak(a, threshold) & weak(b, threshold)]
        failures += len(wrong)
        print("%-24s %6d  %-28s %-16s %d" % (name, len(members), "%d (%s)" % (nearest, label),
                                             ratio(threshold, nearest), len(wrong)))
        for entry in wrong[:10]:
            print("  not flagged: %s" % entry)

    # flag must be clear: at least one half strong
    for name, members in clear_sets(args.slots, args.cases):
        if not members:
            print("%s: no bursts" % name)
            failures += 1
            continue
        levels = [(max(pair), label) for label, pair in members]
        nearest, label = min(levels)
        wrong = [label for label, (a, b) in members if weak(a, threshold) & weak(b, threshold)]
        failures += len(wrong)
        print("%-24s %6d  %-28s %-16s %d" % (name, len(members), "%d (%s)" % (nearest, label),
                                             ratio(nearest, threshold), len(wrong)))
        for entry in wrong[:10]:
            print("  flagged: %s" % entry)

    print()
    short = [(name, burst) for name, burst in case_bursts(args.cases) if burst.length < tables.PREAMBLE_SAMPLES]
    for name, burst in short:
        magnitude_a, magnitude_b = magnitudes(burst.samples)
        flag = weak(magnitude_a, threshold) & weak(magnitude_b, threshold)
        print("short burst %s %04X of length %d: x %d and %d, flag %d (taken from the model)"
              % (name, burst.descriptor & 0xFFFF, burst.length, magnitude_a, magnitude_b, flag))

    sigma, first_miss, miss = largest_flagged_sigma(args.slots, threshold)
    if sigma is None:
        print("noise-only slots are not all flagged even at sigma %.1f" % first_miss)
    elif first_miss is None:
        print("noise-only slots are all flagged up to sigma %.1f, the end of the search" % sigma)
    else:
        print("largest noise-only sigma flagged on all %d slots: %.1f (%.2f times %.1f)"
              % (args.slots, sigma, sigma / NOISE_SIGMA, NOISE_SIGMA))
        print("first miss at sigma %.1f: slot %d, max(x_a, x_b) %d" % (first_miss, miss[0], miss[1]))

    print()
    if failures:
        print("THRESHOLD FAIL: %d slots on the wrong side of %d" % (failures, threshold))
        return 1
    print("THRESHOLD PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
