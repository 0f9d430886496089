import filecmp
import re
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import (decoder, framing, frontend, gen_cases, interleaver, preamble_threshold, tables,  # noqa: E402
                   transmitter)

CASES = ROOT / "tests" / "cases"


def errors(decisions, info):
    return sum(a != b for a, b in zip(decisions, info))


def make_burst(seed, sigma=0.0, frequency=0.0, phase=0.0):
    rng = np.random.default_rng(seed)
    info = transmitter.random_info(rng)
    return info, transmitter.burst(info, rng, sigma=sigma, frequency=frequency, phase=phase)


# tables

def test_tables():
    assert tables.NCO_COS[0] == 127 and tables.NCO_SIN[64] == 127 and tables.NCO_COS[128] == -127
    assert tables.ATAN[0] == 8192 and len(tables.ATAN) == 14
    assert tables.PREAMBLE_BITS[:8] == (0, 0, 0, 1, 1, 0, 1, 0)
    assert (tables.INTERLEAVER_P * tables.INTERLEAVER_P_INVERSE) % 1024 == 1


def test_package_is_current():
    text = (ROOT / "rtl" / "demod_tables_pkg.sv").read_text()
    assert text == tables.package_text()


def test_format_reference_table():
    text = (ROOT / "doc" / "format.rst").read_text()
    rows = re.findall(r"^\s*(\d)\s+(\d)\s+(\d)\s+(-?\d+)\s+(-?\d+)\s*$", text, re.MULTILINE)
    assert len(rows) == 8
    for p, u, k, i_value, q_value in rows:
        assert tables.R[int(p), int(u), int(k)] == (int(i_value), int(q_value))


# interleaver

def test_interleaver_contention_free():
    results = interleaver.check(list(tables.PI))
    assert results == {"permutation": True, 2: True, 4: True, 8: True}
    assert interleaver.main([]) == 0


def test_interleaver_check_rejects_contending_permutation():
    row_column = [256 * (j % 4) + j // 4 for j in range(1024)]
    results = interleaver.check(row_column)
    assert results["permutation"]
    assert not results[2] and not results[4]


def test_interleaver_check_rejects_non_permutation():
    assert not interleaver.check(interleaver.almost_regular(133, (0, 1, 2, 3)))["permutation"]
    assert interleaver.main(["133", "0", "1", "2", "3"]) == 1


# decoder

@pytest.mark.parametrize("seed, frequency, phase", [(11, 0.0, 0.0), (12, 0.003, 2.0), (13, -0.003, -1.2)])
def test_noiseless_burst(seed, frequency, phase):
    info, samples = make_burst(seed, 0.0, frequency, phase)
    front = frontend.front_end(samples)
    assert errors(decoder.decode(front, 8).decisions, info) == 0
    assert errors(decoder.decode(front, 1).decisions, info) == 0


def test_noisy_burst_improves_with_iterations():
    # no frequency offset and freq_en 0, so the count shows the decoder rather than the estimate
    info, samples = make_burst(21, sigma=60.0)
    front = frontend.front_end(samples, freq_en=0, phase_en=1)
    first = errors(decoder.decode(front, 1).decisions, info)
    last = errors(decoder.decode(front, 8).decisions, info)
    print("bit errors after 1 iteration: %d, after 8: %d" % (first, last))
    assert first > 0
    assert last < first


def test_workload_burst_improves_with_iterations():
    case = gen_cases.case_workload()
    bursts, _ = framing.frame(case.stream, case.descriptors)
    front = frontend.front_end(bursts[4].samples)
    first = errors(decoder.decode(front, 1).decisions, case.sent[4])
    last = errors(decoder.decode(front, 8).decisions, case.sent[4])
    print("workload burst 4: bit errors after 1 iteration: %d, after 8: %d" % (first, last))
    assert last < first


def test_short_burst_reads_zeros():
    info, samples = make_burst(31, sigma=3.0, frequency=0.001, phase=0.5)
    length = 1234
    short = frontend.front_end(samples[:length])
    padded = frontend.front_end(samples[:length] + [(0, 0)] * (tables.SAMPLES_PER_BURST - length))
    assert all(sample == (0, 0) for sample in short.samples[length:])
    assert short.samples == padded.samples
    assert decoder.decode(short, 4).decisions == decoder.decode(padded, 4).decisions

    burst = framing.Burst(0, 0x00087777, samples[:length])
    result = framing.run_burst(burst, 0x38)
    assert (result.words[16] >> 20) & 1 == 1


# framing and context

def test_malformed_framing():
    case = gen_cases.case_malformed()
    bursts, dropped = framing.frame(case.stream, case.descriptors)
    assert [burst.length for burst in bursts] == [2112, 1001, 2112, 1500, 2112, 1, 41]
    assert dropped == 30


@pytest.mark.parametrize("field, config, expected", [
    (1, 0x38, 1), (8, 0x38, 8), (0, 0x34, 4), (0, 0x30, 8), (0, 0x3C, 8), (12, 0x34, 8), (15, 0x31, 8)])
def test_iteration_resolution(field, config, expected):
    assert framing.resolve_iterations(field << 16 | 0x1234, config) == expected


def test_status_word():
    ctx = framing.Context(tag=0xBEEF, iterations=5, short=1, freq_en=0, phase_en=1)
    assert framing.status_word(ctx, 0xA5) == 0xA555BEEF


# generated cases

def generated_files(folder, pattern="*.txt"):
    return [path for name in gen_cases.CASES for path in sorted((Path(folder) / name).glob(pattern))]


def compare_folders(first, second, pattern="*.txt"):
    differences = []
    for path in generated_files(first, pattern):
        other = Path(second) / path.relative_to(first)
        if not other.exists() or not filecmp.cmp(path, other, shallow=False):
            differences.append(str(path.relative_to(first)))
    for path in generated_files(second, pattern):
        if not (Path(first) / path.relative_to(second)).exists():
            differences.append(str(path.relative_to(second)))
    return differences


def test_cases_reproducible(tmp_path):
    assert gen_cases.main(["--out", str(tmp_path)]) == 0
    assert sorted(p.name for p in tmp_path.iterdir()) == sorted(gen_cases.CASES)
    assert compare_folders(CASES, tmp_path) == []

    # a changed line must be seen
    tampered = tmp_path / "noisy" / "expect_38.txt"
    lines = tampered.read_text().splitlines()
    lines[5] = "0%08X" % (int(lines[5], 16) ^ 1)
    tampered.write_text("\n".join(lines) + "\n")
    assert compare_folders(CASES, tmp_path) == ["noisy/expect_38.txt"]


def test_two_worker_cases_reproducible(tmp_path):
    assert gen_cases.main(["--workers", "2", "--out", str(tmp_path)]) == 0
    assert compare_folders(CASES / "workers2", tmp_path, "expect_*.txt") == []
    assert generated_files(tmp_path, "expect_*.txt")

    # a changed line must be seen
    tampered = tmp_path / "config" / "expect_28.txt"
    lines = tampered.read_text().splitlines()
    lines[3] = "0%08X" % (int(lines[3], 16) ^ 1)
    tampered.write_text("\n".join(lines) + "\n")
    assert compare_folders(CASES / "workers2", tmp_path, "expect_*.txt") == ["config/expect_28.txt"]


def test_case_files_decode_back():
    folder = CASES / "malformed"
    results, counters = framing.run_stream(gen_cases.read_stream(folder), gen_cases.read_descriptors(folder), 0x38)
    expected = gen_cases.read_hex(folder / "expect_38.txt")
    words = [(int(index == 16) << 32) | word for result in results for index, word in enumerate(result.words)]
    assert words + [0xFFFFFFFFF] == expected
    assert gen_cases.read_hex(folder / "counts_38.txt") == [7, 4, 30, 0xFFFFFFFF]


# no_preamble status bit

CORDIC_GAIN = float(np.prod([np.sqrt(1 + 2.0 ** (-2 * i)) for i in range(tables.CORDIC_STEPS)]))


def float_magnitudes(samples):
    padded = np.zeros(tables.PREAMBLE_SAMPLES, dtype=complex)
    padded[:min(len(samples), tables.PREAMBLE_SAMPLES)] = [complex(*s) for s in samples[:tables.PREAMBLE_SAMPLES]]
    m = np.arange(tables.PREAMBLE_SAMPLES)
    z = padded * np.exp(1j * np.pi * m / 4) * 127 / 128
    reference = np.array([complex(*t) for t in frontend.PREAMBLE_REFERENCE])
    products = z * np.conj(reference)
    return CORDIC_GAIN * abs(products[:32].sum()), CORDIC_GAIN * abs(products[32:].sum())


@pytest.mark.parametrize("seed, sigma, frequency, phase", [
    (41, 0.0, 0.0, 0.3), (42, 0.0, -0.003, 2.5), (43, gen_cases.TEN_DB_SIGMA, 0.002, -1.0),
    (44, gen_cases.TEN_DB_SIGMA, -0.001, 1.9)])
def test_no_preamble_by_length(seed, sigma, frequency, phase):
    _, samples = make_burst(seed, sigma, frequency, phase)
    threshold = frontend.NO_PREAMBLE_THRESHOLD
    checked = []
    for length in range(1, tables.PREAMBLE_SAMPLES + 1):
        front = frontend.front_end(samples[:length])
        estimates = float_magnitudes(samples[:length])
        if length == 1:
            assert front.no_preamble == 1
        if length == tables.PREAMBLE_SAMPLES and sigma == 0:
            assert front.no_preamble == 0
        if any(abs(value - threshold) < 0.02 * threshold for value in estimates):
            continue
        assert front.no_preamble == int(max(estimates) < threshold), (length, estimates)
        checked.append(length)
    print("lengths checked against the float magnitudes: %d of 64" % len(checked))
    assert len(checked) >= 60


def test_status_word_option():
    ctx = framing.Context(tag=0xBEEF, iterations=5, short=1, freq_en=0, phase_en=1)
    assert framing.status_word(ctx, 0xA5, 1) == 0xA5D5BEEF

    # the one-sample burst of malformed is flagged by default; off, it keeps release 2.1's word
    case = gen_cases.case_malformed()
    bursts, _ = framing.frame(case.stream, case.descriptors)
    assert bursts[5].length == 1
    assert framing.run_burst(bursts[5], 0x38).words[16] == 0x07F1C306
    assert framing.run_burst(bursts[5], 0x38, no_preamble=False).words[16] == 0x0771C306
    expected = gen_cases.read_hex(CASES / "malformed" / "expect_38.txt")
    assert expected[17 * 5 + 16] == (1 << 32) | 0x07F1C306


def test_preamble_case_tags():
    case = gen_cases.case_preamble()
    bursts, _ = framing.frame(case.stream, case.descriptors)
    assert len(bursts) == 11
    for burst in bursts:
        front = frontend.front_end(burst.samples)
        tag = burst.descriptor & 0xFFFF
        assert burst.length == tables.SAMPLES_PER_BURST and (burst.descriptor >> 16) & 0xF == 1
        assert front.no_preamble == {0xF1: 1, 0xF0: 0}[tag >> 8], hex(tag)
    targets = {5: (7 / 8, 7 / 8), 6: (9 / 8, 9 / 8), 7: (1 / 2, None), 8: (None, 1 / 2),
               9: (7 / 8, 9 / 8), 10: (9 / 8, 7 / 8)}
    for index, parts in targets.items():
        front = frontend.front_end(bursts[index].samples)
        for part, magnitude in zip(parts, (front.magnitude_a, front.magnitude_b)):
            if part is not None:
                assert abs(magnitude - part * frontend.NO_PREAMBLE_THRESHOLD) <= 0.01 * part * frontend.NO_PREAMBLE_THRESHOLD


def test_threshold_study_small(capsys):
    assert preamble_threshold.main(["--slots", "100"]) == 0
    assert "THRESHOLD PASS" in capsys.readouterr().out


def test_threshold_study_fails_low_threshold(capsys):
    assert preamble_threshold.main(["--threshold", "2048"]) == 1
    output = capsys.readouterr().out
    assert "THRESHOLD FAIL" in output and "not flagged: slot 308" in output


def test_threshold_study_fails_high_threshold(capsys):
    assert preamble_threshold.main(["--threshold", "32768", "--slots", "20"]) == 1
    assert "flagged: burst" in capsys.readouterr().out
