import argparse
import sys

from model import tables
from model.decoder import decode
from model.framing import context, frame
from model.frontend import front_end
from model.gen_cases import CASES, bit_errors


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=list(CASES))
    parser.add_argument("--config", type=lambda text: int(text, 16), default=0x38)
    args = parser.parse_args(argv)

    case = CASES[args.case]()
    bursts, _ = frame(case.stream, case.descriptors)
    print("bit errors per iteration, case %s, config %02X" % (args.case, args.config))
    print("burst  tag   " + " ".join("%4d" % it for it in range(1, 9)) + "   offset    estimate")
    totals = [0] * 8
    for burst, info, (frequency, _) in zip(bursts, case.sent, case.offsets):
        if info is None:
            continue
        ctx = context(burst, args.config)
        front = front_end(burst.samples, ctx.freq_en, ctx.phase_en)
        counts = [bit_errors(decode(front, iterations).decisions, info) for iterations in range(1, 9)]
        totals = [a + b for a, b in zip(totals, counts)]
        print("%5d  %04X  " % (burst.index, ctx.tag) + " ".join("%4d" % count for count in counts)
              + "  %9.6f  %9.6f" % (frequency, front.frequency / (1 << 24)))
    print("total        " + " ".join("%4d" % count for count in totals))
    print("(%d information bits a burst)" % tables.INFO_BITS)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
