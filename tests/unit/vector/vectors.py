import argparse
import pathlib
import random
import sys

REPO = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO / "model"))

import vector  # noqa: E402
import numpy as np  # noqa: E402
import unwrap_model as um  # noqa: E402
from arith import scale  # noqa: E402

PIXELS = 4
Q_BITS = um.Q_BITS
R_BITS = um.R_BITS
PQ_HALF = 1 << (um.SHIFT_PQ - 1)
UPDATE_LATENCY = 3
DOT_LATENCY = 3


def pack(fields):
    """Fields as (value, width), most significant first, into one hex word."""
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return f"{word:x}"


def pixels(values, width):
    # pixel 0 is the least significant element of a packed port
    return [(value, width) for value in reversed(values)]


def operand(rng, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    pick = rng.random()
    if pick < 0.1:
        return rng.choice((low, high, 0, 1, -1, low + 1))
    size = rng.randint(1, width)
    return max(low, min(high, rng.randint(-(1 << (size - 1)), (1 << (size - 1)) - 1)))


def scalar(rng):
    sign = rng.randint(0, 1)
    pick = rng.random()
    if pick < 0.03:
        return sign, 0, rng.randint(-128, 127)
    if pick < 0.2:
        # mantissas with many trailing zeros give exact ties
        m = ((1 << 23) | (rng.getrandbits(6) << 17)) if rng.random() < 0.5 else 1 << 23
    elif pick < 0.25:
        m = (1 << 24) - 1
    else:
        m = rng.randint(1 << 23, (1 << 24) - 1)
    if rng.random() < 0.1:
        k = rng.choice((-128, -127, -5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 5, 60, 61, 62, 63, 64, 65, 100, 126,
                        127))
    else:
        k = rng.randint(-30, 80)
    return sign, m, k


class UpdatePath:
    def __init__(self):
        self.pipe = [None] * UPDATE_LATENCY

    def edge(self, rst, beat):
        self.pipe = [None] * UPDATE_LATENCY if rst else [beat] + self.pipe[:-1]
        beat = self.pipe[-1]
        if beat is None:
            return [(0, 1), (0, 1), (0, 1)] + [(0, 16 * PIXELS)] * 2 + [(0, R_BITS * PIXELS)]
        op, first, alpha, z, p, x, r, q, step = beat
        if op == 0:
            p_new = [vector.update_p(z[i], p[i], alpha, first) for i in range(PIXELS)]
            return [(1, 1), (1, 1), (0, 1)] + pixels(p_new, 16) + [(0, 16 * PIXELS)] + [(0, R_BITS * PIXELS)]
        x_new = [vector.update_x(x[i], p[i], alpha) for i in range(PIXELS)]
        r_new = [vector.update_r(r[i], step, q[i], alpha) for i in range(PIXELS)]
        return [(1, 1), (0, 1), (1, 1), (0, 16 * PIXELS)] + pixels(x_new, 16) + pixels(r_new, R_BITS)


class DotPath:
    def __init__(self):
        self.stage = None  # (valid, clear, beat sum) of the partial product stage
        self.pipe = [0] * DOT_LATENCY
        self.total = None

    def edge(self, rst, valid, clear, total):
        if rst:
            self.stage = None
            self.pipe = [0] * DOT_LATENCY
            self.total = None
            return [(0, 1), (0, 1), (0, 48)]
        if self.stage is not None:
            staged_valid, staged_clear, staged_total = self.stage
            if staged_clear:
                self.total = 0
            if staged_valid and self.total is not None:
                self.total += staged_total
        self.stage = (valid, clear, total)
        self.pipe = [valid] + self.pipe[:-1]
        busy = 1 if any(self.pipe) else 0
        settled = not busy and self.total is not None
        return [(busy, 1), (1 if settled else 0, 1), (self.total if settled else 0, 48)]


def update_beats(rng):
    """Yield update inputs, pass by pass, with the scalar held for each pass and no beat in its first cycle."""
    while True:
        sign, m, k = scalar(rng)
        op = rng.randint(0, 1)
        first = rng.random() < 0.3
        step = rng.randint(-6, 6)
        for index in range(rng.randint(5, 60)):
            z = [operand(rng, 16) for _ in range(PIXELS)]
            p = [operand(rng, 16) for _ in range(PIXELS)]
            x = [operand(rng, 16) for _ in range(PIXELS)]
            r = [stored_word(rng, step) for _ in range(PIXELS)]
            q = [operand(rng, Q_BITS) for _ in range(PIXELS)]
            # the unit's contract: the scalar is written at least one cycle before the first beat that uses it
            yield index > 0 and rng.random() < 0.85, op, first, (sign, m, k), z, p, x, r, q, step


def stored_word(rng, step):
    """Word of an r whose magnitude bits allow the step."""
    bits = R_BITS - 1 if step <= 0 else 20 - step
    value = operand(rng, bits + 1)
    code, mantissa = um.encode_r(np.array([value]))
    return int(code[0]) << um.MANTISSA_BITS | (int(mantissa[0]) & ((1 << um.MANTISSA_BITS) - 1))


def rounding_pair(rng):
    """Factors of p.q whose product has a chosen remainder by 2^SHIFT_PQ, or is zero with one negative factor."""
    pick = rng.randint(0, 4)
    a = operand(rng, 16 - um.SHIFT_PQ) | 1
    b = operand(rng, Q_BITS - um.SHIFT_PQ) | 1
    if pick == 0:
        # remainder of half, an exact tie, with the even factor on either side
        if rng.random() < 0.5:
            a *= PQ_HALF
        else:
            b *= PQ_HALF
    elif pick == 1:
        a *= 2 * PQ_HALF
    elif pick == 2:
        a, b = (0, b) if rng.random() < 0.5 else (a, 0)
        if rng.random() < 0.2:
            a, b = 0, 0
    # picks 3 and 4 leave both factors odd, for remainders 1 and 3
    if rng.random() < 0.5:
        a = -a
    if rng.random() < 0.5:
        b = -b
    return a, b


def dot_beats(rng):
    """Yield (clear, valid, op, a, b) for each cycle, pass by pass."""
    while True:
        op = rng.randint(0, 2)
        together = rng.random() < 0.5
        if not together:
            yield 1, 0, op, [0] * PIXELS, [0] * PIXELS, [0] * PIXELS
        length = rng.randint(1, 300)
        rounding = op == 1 and rng.random() < 0.5
        for index in range(length):
            a = [operand(rng, 16) for _ in range(PIXELS)]
            b = [operand(rng, Q_BITS if op == 1 else 16) for _ in range(PIXELS)]
            if rounding:
                a, b = (list(values) for values in zip(*(rounding_pair(rng) for _ in range(PIXELS))))
            if op != 1:
                # r.z ignores the top of b
                b = [value + (rng.getrandbits(Q_BITS - 16) << 16) for value in b]
            rounds = [rng.randint(0, 1) if op == 2 and value != 32767 else 0 for value in a]
            if rng.random() < 0.05:
                a = [-32768] * PIXELS
                rounds = [0] * PIXELS
                b = [-(1 << (Q_BITS - 1)) if op == 1 else -32768] * PIXELS
            clear = 1 if together and index == 0 else 0
            yield clear, 1 if rng.random() < 0.9 or clear else 0, op, a, b, rounds
        for _ in range(rng.choice((0, 1, 2, 3, 4, 8))):
            a = [operand(rng, 16) for _ in range(PIXELS)]
            yield 0, 0, op, a, [operand(rng, Q_BITS) for _ in range(PIXELS)], [0] * PIXELS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=60000)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    update = UpdatePath()
    dot = DotPath()
    updates = update_beats(rng)
    dots = dot_beats(rng)
    lines = []
    checks = {"update": 0, "dot": 0}
    reached = {"large q into r": 0, "q shift 0": 0, "q shift 1": 0, "q shift below 0": 0,
               "zero p.q, p negative": 0, "zero p.q, q negative": 0, "zero p.q, both zero": 0}
    for sign in ("positive", "negative"):
        for remainder in ("0", "below half", "half", "above half"):
            reached[f"{sign} p.q remainder {remainder}"] = 0
    for cycle in range(args.cycles):
        rst = 1 if cycle < 3 or (cycle % 15000 == 7000) or (cycle % 15000 == 7001) else 0
        valid, op, first, alpha, z, p, x, r, q, step = next(updates)
        sign, m, k = alpha
        clear, dot_valid, dot_op, a, b, rounds = next(dots)
        if not all(-(1 << 15) <= value < 1 << 15 for value in a + z + p + x):
            raise SystemExit(f"cycle {cycle}: a 16-bit operand out of range")
        if not all(-(1 << (Q_BITS - 1)) <= value < 1 << (Q_BITS - 1) for value in (b if dot_op == 1 else []) + q):
            raise SystemExit(f"cycle {cycle}: a {Q_BITS}-bit operand out of range")

        expected_update = update.edge(rst, (op, first, alpha, z, p, x, r, q, step) if valid else None)
        beat_total = vector.dot(dot_op, a, b, rounds)
        expected_dot = dot.edge(rst, dot_valid, clear, beat_total)
        checks["update"] += expected_update[0][0]
        checks["dot"] += expected_dot[1][0]

        # stimulus coverage
        if valid and op == 1:
            q_shift = k + um.SHIFT_QR
            if q_shift <= 1:
                reached["q shift below 0" if q_shift < 0 else "q shift %d" % q_shift] += 1
            reached["large q into r"] += sum(abs(value) >= 3 << (Q_BITS - 3)
                                             and 0 < abs(scale(value, sign, m, k, um.SHIFT_QR)) < 1 << (R_BITS - 1)
                                             for value in q)
        if dot_valid and dot_op == 1:
            for value_a, value_b in zip(a, b):
                product = value_a * value_b
                if product:
                    remainder = abs(product) % (2 * PQ_HALF)
                    name = ("0" if remainder == 0 else "half" if remainder == PQ_HALF
                            else "below half" if remainder < PQ_HALF else "above half")
                    reached[f"{'positive' if product > 0 else 'negative'} p.q remainder {name}"] += 1
                elif value_a < 0:
                    reached["zero p.q, p negative"] += 1
                elif value_b < 0:
                    reached["zero p.q, q negative"] += 1
                elif value_a == value_b == 0:
                    reached["zero p.q, both zero"] += 1

        update_stimulus = [(rst, 1), (valid, 1), (op, 1), (first, 1), (sign, 1), (m, 24), (k, 8), (step, 4)]
        for values in (z, p, x, r):
            update_stimulus += pixels(values, 16)
        update_stimulus += pixels(q, Q_BITS)
        dot_stimulus = [(clear, 1), (dot_valid, 1), (dot_op, 2)] + pixels(a, 16) + pixels(rounds, 1) + pixels(b, Q_BITS)
        lines.append(" ".join((pack(update_stimulus), pack(expected_update), pack(dot_stimulus), pack(expected_dot))))

    missing = [name for name, count in reached.items() if count == 0]
    if missing:
        raise SystemExit("stimulus never reaches " + ", ".join(missing))

    args.output.write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} cycles, {checks['update']} update beats and {checks['dot']} settled sums expected")
    print(", ".join(f"{name} {count}" for name, count in reached.items()))


if __name__ == "__main__":
    main()
