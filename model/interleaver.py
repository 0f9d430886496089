import sys

from model import tables


def is_permutation(mapping):
    return sorted(mapping) == list(range(len(mapping)))


def cpm_conflicts(inverse, workers):
    size = len(inverse)
    steps = size // workers
    conflicts = []
    for t in range(steps):
        banks = [inverse[steps * w + t] // steps for w in range(workers)]
        if len(set(banks)) != workers:
            conflicts.append((t, banks))
    return conflicts


def code_conflicts(size, workers):
    # worker w runs code steps covering coded bits steps*w .. steps*w + steps - 1
    steps = size // workers
    conflicts = []
    for t in range(steps):
        banks = [(steps * w + t) // steps for w in range(workers)]
        if len(set(banks)) != workers:
            conflicts.append((t, banks))
    return conflicts


def check(mapping, worker_counts=(2, 4, 8)):
    results = {"permutation": is_permutation(mapping)}
    if not results["permutation"]:
        for workers in worker_counts:
            results[workers] = False
        return results

    inverse = [0] * len(mapping)
    for j, n in enumerate(mapping):
        inverse[n] = j
    for workers in worker_counts:
        results[workers] = not cpm_conflicts(inverse, workers) and not code_conflicts(len(mapping), workers)
    return results


def almost_regular(p, q, size=tables.DATA_SYMBOLS):
    return [(p * j + q[j % 4]) % size for j in range(size)]


def main(argv):
    if len(argv) == 5:
        p, q = int(argv[0]), tuple(int(value) for value in argv[1:])
    else:
        p, q = tables.INTERLEAVER_P, tables.INTERLEAVER_Q
    mapping = almost_regular(p, q)
    results = check(mapping)

    print("interleaver P=%d Q=%s" % (p, q))
    print("permutation        %s" % ("yes" if results["permutation"] else "no"))
    for workers in (2, 4, 8):
        print("contention-free %d  %s" % (workers, "yes" if results[workers] else "no"))
    if results["permutation"] and (p, q) == (tables.INTERLEAVER_P, tables.INTERLEAVER_Q):
        inverse = [0] * len(mapping)
        for j, n in enumerate(mapping):
            inverse[n] = j
        if inverse != list(tables.PI_INVERSE):
            print("closed-form inverse differs from enumeration")
            return 1

    required = results["permutation"] and results[2] and results[4]
    print("PASS" if required else "FAIL")
    return 0 if required else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
