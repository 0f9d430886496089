from dataclasses import dataclass, field

from model import tables
from model.decoder import decode
from model.frontend import front_end
from model.transmitter import unpack_sample

CONFIG_RESET = 0x38


@dataclass
class Sample:
    data: int
    sob: int = 0
    eob: int = 0


@dataclass
class Burst:
    index: int
    descriptor: int
    samples: list = field(default_factory=list)

    @property
    def length(self):
        return len(self.samples)

    @property
    def short(self):
        return self.length < tables.SAMPLES_PER_BURST


def frame(stream, descriptors):
    bursts = []
    dropped = 0
    queue = list(descriptors)
    current = None

    for sample in stream:
        if sample.sob:
            if not queue:
                raise ValueError("burst start without a descriptor")
            current = Burst(len(bursts), queue.pop(0))
            bursts.append(current)
        elif current is None:
            dropped += 1
            continue

        current.samples.append(unpack_sample(sample.data))
        if sample.eob or current.length == tables.SAMPLES_PER_BURST:
            current = None

    return bursts, dropped


def resolve_iterations(descriptor, config):
    requested = (descriptor >> 16) & 0xF
    if requested == 0:
        requested = config & 0xF
        if requested == 0:
            requested = 8
    return min(requested, 8)


@dataclass
class Context:
    tag: int
    iterations: int
    short: int
    freq_en: int
    phase_en: int


def context(burst, config):
    return Context(tag=burst.descriptor & 0xFFFF,
                   iterations=resolve_iterations(burst.descriptor, config),
                   short=int(burst.short),
                   freq_en=(config >> 4) & 1,
                   phase_en=(config >> 5) & 1)


def status_word(ctx, phase, no_preamble=0):
    return (ctx.tag | ctx.iterations << 16 | ctx.short << 20 | ctx.freq_en << 21
            | ctx.phase_en << 22 | no_preamble << 23 | phase << 24)


def packet(decisions, status):
    bits = list(decisions[:tables.INFO_BITS]) + [0] * (tables.CODE_STEPS - tables.INFO_BITS)
    words = []
    for i in range(16):
        word = 0
        for b in range(32):
            word |= bits[32 * i + b] << b
        words.append(word)
    words.append(status)
    return words


@dataclass
class BurstResult:
    burst: Burst
    context: Context
    front: object
    decisions: list
    words: list


# the status word carries no_preamble in bit 23 (release 2.2 on); no_preamble=False gives
# release 2.1's word, with bit 23 at 0
def run_burst(burst, config, workers=4, trace=None, no_preamble=True):
    ctx = context(burst, config)
    front = front_end(burst.samples, ctx.freq_en, ctx.phase_en)
    result = decode(front, ctx.iterations, workers, trace)
    flag = front.no_preamble if no_preamble else 0
    words = packet(result.decisions, status_word(ctx, front.status_phase, flag))
    return BurstResult(burst, ctx, front, result.decisions, words)


@dataclass
class Counters:
    packets: int
    short: int
    dropped: int


def run_stream(stream, descriptors, config, workers=4, no_preamble=True):
    # config is one value for every burst, or a function of the burst index
    bursts, dropped = frame(stream, descriptors)
    results = []
    for burst in bursts:
        burst_config = config(burst.index) if callable(config) else config
        results.append(run_burst(burst, burst_config, workers, no_preamble=no_preamble))
    counters = Counters(packets=len(results) & 0xFFFF,
                        short=sum(result.context.short for result in results) & 0xFFFF,
                        dropped=dropped & 0xFFFF)
    return results, counters
