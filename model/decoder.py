from dataclasses import dataclass

from model import tables
from model.fixed import sat, trunc_div

STATES = 4
UNREACHED = -(1 << 30)
LOW = tables.METRIC_MIN
HIGH = tables.METRIC_MAX


@dataclass(frozen=True)
class Branch:
    state: int
    bit: int
    next: int


def cpm_branches():
    branches = []
    for s in range(STATES):
        v, p = s >> 1, s & 1
        for u in (0, 1):
            branches.append(Branch(s, u, 2 * (v ^ p) + u))
    return tuple(branches)


def code_branches():
    branches = []
    for s in range(STATES):
        s1 = s >> 1
        for u in (0, 1):
            branches.append(Branch(s, u, 2 * u + s1))
    return tuple(branches)


CPM_BRANCHES = cpm_branches()
CODE_BRANCHES = code_branches()


def code_bits(state, u):
    s1, s2 = state >> 1, state & 1
    return u ^ s2, u ^ s1 ^ s2


# branch metrics, indexed [2 * state + bit]

def channel_metric(samples, p, u):
    raw = 0
    for k, (y_i, y_q) in enumerate(samples):
        r_i, r_q = tables.R[p, u, k]
        raw += y_i * r_i + y_q * r_q
    return sat(raw >> tables.CHANNEL_SHIFT, -tables.BRANCH_LIMIT, tables.BRANCH_LIMIT)


def cpm_metrics(samples, apriori):
    c = {(p, u): channel_metric(samples, p, u) for p in (0, 1) for u in (0, 1)}
    prior = apriori >> tables.APRIORI_SHIFT
    g = []
    for branch in CPM_BRANCHES:
        v, p = branch.state >> 1, branch.state & 1
        value = -c[p, branch.bit] if v else c[p, branch.bit]
        g.append(value + (prior if branch.bit else 0))
    return g


def code_metrics(apriori_1, apriori_2):
    prior_1 = apriori_1 >> tables.APRIORI_SHIFT
    prior_2 = apriori_2 >> tables.APRIORI_SHIFT
    g = []
    for branch in CODE_BRANCHES:
        c1, c2 = code_bits(branch.state, branch.bit)
        g.append((prior_1 if c1 else 0) + (prior_2 if c2 else 0))
    return g


# recursions

def forward(branches, metrics, start):
    alpha = [list(start)]
    for g in metrics:
        current = alpha[-1]
        best = max(current)
        new = [UNREACHED] * STATES
        for index, branch in enumerate(branches):
            value = current[branch.state] + g[index]
            if value > new[branch.next]:
                new[branch.next] = value
        alpha.append([sat(value - best, LOW, HIGH) for value in new])
    return alpha


def backward(branches, metrics, alpha, end, labels):
    # labels[x][index] gives bit x of each branch; returns M1 - M0 per step and bit
    beta = list(end)
    differences = [None] * len(metrics)
    for t in range(len(metrics) - 1, -1, -1):
        g = metrics[t]
        total = [alpha[t][branch.state] + g[index] + beta[branch.next] for index, branch in enumerate(branches)]
        step = []
        for label in labels:
            best_one = max(value for value, bit in zip(total, label) if bit)
            best_zero = max(value for value, bit in zip(total, label) if not bit)
            step.append(best_one - best_zero)
        differences[t] = step

        best = max(beta)
        new = [UNREACHED] * STATES
        for index, branch in enumerate(branches):
            value = beta[branch.next] + g[index]
            if value > new[branch.state]:
                new[branch.state] = value
        beta = [sat(value - best, LOW, HIGH) for value in new]
    return differences, beta


CPM_LABELS = (tuple(branch.bit for branch in CPM_BRANCHES),)
CODE_LABELS = (tuple(code_bits(branch.state, branch.bit)[0] for branch in CODE_BRANCHES),
               tuple(code_bits(branch.state, branch.bit)[1] for branch in CODE_BRANCHES),
               tuple(branch.bit for branch in CODE_BRANCHES))


def extrinsic(difference, apriori):
    value = 8 * difference - apriori
    return sat(trunc_div(tables.EXTRINSIC_NUMERATOR * value, 1 << tables.EXTRINSIC_SHIFT),
               -tables.LLR_LIMIT, tables.LLR_LIMIT)


# edges

def fixed_edge(state):
    if state is None:
        return [0] * STATES
    return [0 if s == state else LOW for s in range(STATES)]


CPM_FORWARD_START = fixed_edge(1)
CPM_BACKWARD_END = fixed_edge(None)
CODE_FORWARD_START = fixed_edge(0)
CODE_BACKWARD_END = fixed_edge(0)


class Edges:
    def __init__(self, workers):
        self.forward = [[0] * STATES for _ in range(workers)]
        self.backward = [[0] * STATES for _ in range(workers)]

    def start(self, worker, first_start):
        return first_start if worker == 0 else self.forward[worker - 1]

    def end(self, worker, last_end):
        return last_end if worker == len(self.backward) - 1 else self.backward[worker + 1]


@dataclass
class DecodeResult:
    decisions: list
    iterations: int


def decode(front, iterations, workers=4, trace=None):
    assert 1 <= iterations <= 8
    symbols = tables.DATA_SYMBOLS // workers
    steps = tables.CODE_STEPS // workers
    bank = [0] * tables.DATA_SYMBOLS
    cpm_edges = Edges(workers)
    code_edges = Edges(workers)
    decisions = [0] * tables.CODE_STEPS
    samples = [front.symbol_samples(n) for n in range(tables.DATA_SYMBOLS)]
    channel = [{(p, u): channel_metric(samples[n], p, u) for p in (0, 1) for u in (0, 1)}
               for n in range(tables.DATA_SYMBOLS)]

    for iteration in range(iterations):
        last = iteration == iterations - 1

        # cpm half-iteration
        forward_out, backward_out, writes = [], [], {}
        for w in range(workers):
            positions = [tables.PI_INVERSE[symbols * w + t] for t in range(symbols)]
            apriori = [0 if iteration == 0 else bank[j] for j in positions]
            metrics = [cpm_metrics(samples[symbols * w + t], apriori[t]) for t in range(symbols)]
            alpha = forward(CPM_BRANCHES, metrics, cpm_edges.start(w, CPM_FORWARD_START))
            differences, beta = backward(CPM_BRANCHES, metrics, alpha,
                                         cpm_edges.end(w, CPM_BACKWARD_END), CPM_LABELS)
            for t, j in enumerate(positions):
                writes[j] = extrinsic(differences[t][0], apriori[t])
            forward_out.append(alpha[-1])
            backward_out.append(beta)
        for j, value in writes.items():
            bank[j] = value
        cpm_edges.forward, cpm_edges.backward = forward_out, backward_out
        if trace:
            trace("cpm", iteration, bank, cpm_edges)

        # code half-iteration
        forward_out, backward_out, writes = [], [], {}
        for w in range(workers):
            first_step = steps * w
            apriori = [(bank[2 * k], bank[2 * k + 1]) for k in range(first_step, first_step + steps)]
            metrics = [code_metrics(*pair) for pair in apriori]
            alpha = forward(CODE_BRANCHES, metrics, code_edges.start(w, CODE_FORWARD_START))
            differences, beta = backward(CODE_BRANCHES, metrics, alpha,
                                         code_edges.end(w, CODE_BACKWARD_END), CODE_LABELS)
            for t in range(steps):
                k = first_step + t
                writes[2 * k] = extrinsic(differences[t][0], apriori[t][0])
                writes[2 * k + 1] = extrinsic(differences[t][1], apriori[t][1])
                if last:
                    decisions[k] = 1 if differences[t][2] > 0 else 0
            forward_out.append(alpha[-1])
            backward_out.append(beta)
        for j, value in writes.items():
            bank[j] = value
        code_edges.forward, code_edges.backward = forward_out, backward_out
        if trace:
            trace("code", iteration, bank, code_edges)

    return DecodeResult(decisions[:tables.INFO_BITS], iterations)
