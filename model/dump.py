import argparse
import sys
from pathlib import Path

from model import tables
from model.framing import frame, run_burst
from model.gen_cases import ROOT, read_descriptors, read_stream


def hex_sample(sample):
    i_value, q_value = sample
    return "%02X%02X" % (i_value & 0xFF, q_value & 0xFF)


def write(path, lines):
    path.write_text("\n".join(lines) + "\n")


def metrics_text(values):
    return " ".join("%3d" % value for value in values)


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="case name under tests/cases or a folder with stim.txt and desc.txt")
    parser.add_argument("burst", type=int)
    parser.add_argument("out", type=Path)
    parser.add_argument("--config", type=lambda text: int(text, 16), default=0x38)
    parser.add_argument("--workers", type=int, choices=(2, 4), default=4)
    args = parser.parse_args(argv)

    folder = Path(args.case)
    if not (folder / "stim.txt").exists():
        folder = ROOT / "tests" / "cases" / args.case
    bursts, _ = frame(read_stream(folder), read_descriptors(folder))
    if not 0 <= args.burst < len(bursts):
        print("case has %d bursts" % len(bursts))
        return 1
    burst = bursts[args.burst]
    args.out.mkdir(parents=True, exist_ok=True)

    # half-iteration trace
    def trace(phase, iteration, bank, edges):
        stem = "iter%d_%s" % (iteration + 1, phase)
        write(args.out / (stem + "_bank.txt"), ["%02X" % (value & 0xFF) for value in bank])
        lines = []
        for w in range(args.workers):
            lines.append("worker %d forward %s backward %s" % (
                w, metrics_text(edges.forward[w]), metrics_text(edges.backward[w])))
        write(args.out / (stem + "_edges.txt"), lines)

    result = run_burst(burst, args.config, args.workers, trace)
    front = result.front

    write(args.out / "derotated.txt", [hex_sample(sample) for sample in front.samples])

    base = 128 * (args.burst % 2)
    for w, words in enumerate(front.worker_words(args.workers)):
        write(args.out / ("words_w%d.txt" % w), ["@%03X" % base] + ["%016X" % word for word in words])

    ctx = result.context
    write(args.out / "estimates.txt", [
        "length     %d" % burst.length,
        "tag        %04X" % ctx.tag,
        "iterations %d" % ctx.iterations,
        "short      %d" % ctx.short,
        "freq_en    %d" % ctx.freq_en,
        "phase_en   %d" % ctx.phase_en,
        "ca         %d %d" % front.corr_a,
        "cb         %d %d" % front.corr_b,
        "angle_a    %04X" % front.angle_a,
        "angle_b    %04X" % front.angle_b,
        "delta      %d" % front.delta,
        "frequency  %06X" % (front.frequency & 0xFFFFFF),
        "phase      %06X" % front.phase,
        "buffer     %s" % "AB"[args.burst % 2],
        "words      %d" % -(-max(burst.length - tables.PREAMBLE_SAMPLES, 0) // 4),
    ])
    write(args.out / "decisions.txt", ["%d" % bit for bit in result.decisions])
    write(args.out / "packet.txt", ["%d%08X" % (int(index == 16), word) for index, word in enumerate(result.words)])
    print("wrote", args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
