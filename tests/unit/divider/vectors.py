import argparse
import pathlib
import random
import sys

REPO = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO / "model"))

import divider  # noqa: E402

# start to done, in cycles, for a division and for a zero operand
DIVIDE_CYCLES = 30
TRIVIAL_CYCLES = 1
LOW = -(1 << 47)
HIGH = (1 << 47) - 1
MASK = (1 << 48) - 1


def random_operand(rng):
    width = rng.randint(1, 48)
    value = rng.getrandbits(width) | (1 << (width - 1))
    if rng.random() < 0.5:
        value = -value
    return max(LOW, min(HIGH, value))


def operations(rng):
    extremes = (LOW, HIGH, LOW + 1, 1, -1, 2, 3, -3)
    for num in extremes + (0,):
        for den in extremes + (0,):
            yield num, den
    # quotients that round up to 2^24 and take the carry
    for _ in range(300):
        den = rng.randint(1, 1 << 40)
        num = ((den * ((1 << 25) - 1)) >> 25) + rng.randint(-2, 2)
        num <<= rng.randint(0, 47 - num.bit_length())
        den >>= rng.randint(0, den.bit_length() - 1)
        yield num * rng.choice((1, -1)), den * rng.choice((1, -1))
    # exact ties of the rounding
    for _ in range(100):
        den = rng.randint(1, 1 << 20) | 1
        num = den * ((1 << 24) + 2 * rng.randint(0, 1 << 22) + 1) >> rng.randint(0, 4)
        if num.bit_length() < 48:
            yield num, den
    for _ in range(3000):
        num = random_operand(rng)
        den = random_operand(rng)
        if rng.random() < 0.02:
            num = 0
        if rng.random() < 0.02:
            den = 0
        yield num, den


def took_carry(num, den, k):
    """The rounding carried into 2^24, so k is one below its first value."""
    if k >= 0:
        truncated = (abs(num) << k) // abs(den)
    else:
        truncated = abs(num) // (abs(den) << -k)
    return truncated < 1 << 23


class Bench:
    """Timing model of the divider's ports, one clock edge at a time."""

    def __init__(self):
        self.busy = self.done = self.den_zero = 0
        self.remaining = 0
        self.pending = self.result = None
        self.lines = []
        self.results = 0
        self.carries = 0

    def edge(self, rst, start, num, den):
        if rst:
            self.busy = self.done = self.den_zero = 0
            self.result = None
        else:
            self.done = 0
            if self.busy:
                self.remaining -= 1
                if self.remaining == 0:
                    self.busy = 0
                    self.done = 1
                    self.result = self.pending
            elif start and (num == 0 or den == 0):
                self.done = 1
                self.den_zero = 1 if den == 0 else 0
                self.result = (0, 0, 0)
            elif start:
                self.busy = 1
                self.den_zero = 0
                self.remaining = DIVIDE_CYCLES
                self.pending = divider.divide(num, den)
                self.carries += took_carry(num, den, self.pending[2])
        self.results += self.done
        check = 1 if self.result is not None else 0
        sign, m, k = self.result if self.result is not None else (0, 0, 0)
        stimulus = f"{rst:x} {start:x} {num & MASK:012x} {den & MASK:012x}"
        expected = f"{self.busy:x} {self.done:x} {self.den_zero:x} {check:x} {sign:x} {m:06x} {k & 0xFF:02x}"
        self.lines.append(f"{stimulus} {expected}")


def run(rng, bench):
    for _ in range(3):
        bench.edge(1, 0, 0, 0)
    for index, (num, den) in enumerate(operations(rng)):
        # ignored starts while busy, and random gaps
        while bench.busy:
            if rng.random() < 0.1:
                bench.edge(0, 1, random_operand(rng), random_operand(rng))
            else:
                bench.edge(0, 0, num, den)
        for _ in range(rng.choice((0, 0, 0, 1, 3))):
            bench.edge(0, 0, random_operand(rng), random_operand(rng))
        bench.edge(0, 1, num, den)
        # reset in mid-division, then a start in the first cycle after it
        if index % 700 == 350:
            for _ in range(rng.randint(1, 20)):
                bench.edge(0, 0, num, den)
            for _ in range(rng.randint(1, 3)):
                bench.edge(1, rng.randint(0, 1), num, den)
    for _ in range(DIVIDE_CYCLES + 2):
        bench.edge(0, 0, 0, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    bench = Bench()
    run(random.Random(args.seed), bench)
    args.output.write_text("\n".join(bench.lines) + "\n")
    print(f"{len(bench.lines)} cycles, {bench.results} results, {bench.carries} rounding carries")


if __name__ == "__main__":
    main()
