import argparse
import pathlib
import random
import sys

REPO = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO / "model"))

import eigen  # noqa: E402

LATENCY = 3
LEAD = 7  # in_k and in_l come this many cycles ahead of their in_data
EXTREMES = (-32768, -32767, -1, 0, 1, 32767)
KNOWN_TIES = ((-4096, 3, 14), (-8192, 8, 9), (-16384, 0, 21))
PAIR_POSITIONS = ((0, 1), (1, 0), (1, 1))  # the two without fine bits and their neighbour with one


def exact_ties():
    """Every (c, k, l) whose product c y1 lies exactly halfway between two results.

    That needs c to carry exactly s - 1 - t trailing zeros, where s is the result shift and t the
    trailing zeros of y1, and an odd quotient above them.
    """
    ties = []
    for k in range(64):
        for l in range(64):
            if k == 0 and l == 0:
                continue
            recip, zeros = eigen.reciprocal(eigen.eigenvalue(k, l))
            shift = eigen.RESULT_SHIFT - zeros - eigen.fine_bits(k, l)
            trailing = (recip & -recip).bit_length() - 1
            needed = shift - 1 - trailing
            if not 0 <= needed <= 15:
                continue
            for odd in range(1, 1 << (16 - needed), 2):
                for c in (odd << needed, -(odd << needed)):
                    if -32768 <= c <= 32767 and (c * recip) % (1 << shift) == 1 << (shift - 1):
                        ties.append((c, k, l))
    return ties


def samples(rng):
    # every position with each extreme coefficient and one random one
    for k in range(64):
        for l in range(64):
            for c in EXTREMES + (rng.randint(-32768, 32767),):
                yield c, k, l
    # exact ties and their neighbours, at the tie positions and their mirror images
    for c, k, l in exact_ties():
        for near in (c - 1, c, c + 1):
            if -32768 <= near <= 32767:
                yield near, k, l
                yield near, l, k
    # the positions of the fine bits exception, unsaturated
    for k, l in PAIR_POSITIONS:
        for _ in range(200):
            yield rng.randint(-12000, 12000), k, l
    # small coefficients, whose results are not saturated, in every fine class
    for _ in range(4000):
        k, l = rng.randint(0, 63), rng.randint(0, 63)
        if rng.random() < 0.5:
            k, l = rng.randint(0, 6), rng.randint(0, 6)
        yield rng.randint(-256, 256), k, l
    # random coefficients, small positions weighted up since they saturate
    for _ in range(20000):
        k = rng.randint(0, 63) if rng.random() < 0.7 else rng.randint(0, 3)
        l = rng.randint(0, 63) if rng.random() < 0.7 else rng.randint(0, 3)
        width = rng.randint(1, 16)
        yield rng.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1), k, l


def cycles(rng):
    """Yield (rst, valid, c, k, l) for each clock edge, with the indices of that edge's coefficient."""
    for _ in range(LEAD + 4):
        yield 1, 0, 0, 0, 0
    count = 0
    for c, k, l in samples(rng):
        while rng.random() < 0.1:
            yield 0, 0, rng.randint(-32768, 32767), rng.randint(0, 63), rng.randint(0, 63)
        yield 0, 1, c, k, l
        count += 1
        # reset in mid-traffic, then a sample in the first cycle after it
        if count % 9000 == 0:
            for _ in range(rng.randint(1, 3)):
                yield 1, rng.randint(0, 1), c, k, l
    for _ in range(LATENCY + 2):
        yield 0, 0, 0, 0, 0


def result_shift(k, l):
    _, zeros = eigen.reciprocal(eigen.eigenvalue(k, l))
    return eigen.RESULT_SHIFT - zeros - eigen.fine_bits(k, l)


def check_coverage(results):
    """Results the vectors must reach: exact ties of both signs, and every fine class and shift unsaturated."""
    ties = set(exact_ties())
    for tie in KNOWN_TIES:
        if tie not in ties:
            raise SystemExit(f"coefficient {tie[0]} at {tie[1:]} is no longer an exact tie")
    signs = {1 if c > 0 else -1 for c, _, _ in ties}
    if signs != {1, -1}:
        raise SystemExit("the exact ties do not have both signs")
    reached = {(c, k, l) for c, k, l, _ in results}
    missing = ties - reached
    if missing:
        raise SystemExit(f"exact ties not driven: {sorted(missing)[:4]}")

    classes = set()
    shifts = set()
    for c, k, l, out in results:
        if -32768 < out < 32767 and out != 0:
            classes.add((eigen.fine_bits(k, l), 1 if out > 0 else -1))
            shifts.add((result_shift(k, l), 1 if out > 0 else -1))
    for fine in sorted({eigen.fine_bits(k, l) for k in range(64) for l in range(64)}):
        for sign in (1, -1):
            if (fine, sign) not in classes:
                raise SystemExit(f"no unsaturated result of sign {sign} with {fine} fine bits")
    # the exception positions, where fine_entry(max(k, l)) alone would give twice the result
    for k, l in PAIR_POSITIONS:
        values = [out for c, pk, pl, out in results if (pk, pl) == (k, l) and -32768 < out < 32767]
        for sign in (1, -1):
            if sum(1 for out in values if out * sign >= 2) < 20:
                raise SystemExit(f"too few unsaturated results of sign {sign} at {(k, l)}")
        if eigen.fine_bits(k, l) != (0 if k != l else 1):
            raise SystemExit(f"fine bits at {(k, l)} are no longer {0 if k != l else 1}")
    # every result shift
    for shift in sorted({result_shift(k, l) for k in range(64) for l in range(64) if k or l}):
        for sign in (1, -1):
            if (shift, sign) not in shifts:
                raise SystemExit(f"no unsaturated result of sign {sign} at result shift {shift}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="change one expected result, for a run that must fail")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    edges = list(cycles(rng))
    # the indices on the ports at each edge belong to the coefficient LEAD edges later
    indices = [(k, l) for _, _, _, k, l in edges[LEAD:]]
    indices += [(rng.randint(0, 63), rng.randint(0, 63)) for _ in range(LEAD)]

    pipe = [None] * LATENCY
    lines = []
    results = []
    checked = 0
    for (rst, valid, c, k, l), (lead_k, lead_l) in zip(edges, indices):
        pipe = [None] * LATENCY if rst else [(c, k, l) if valid else None] + pipe[:-1]
        expected = pipe[-1]
        out_valid = 1 if expected is not None else 0
        out_data = eigen.eigen_scale(*expected) & 0xFFFF if expected else 0
        if expected:
            results.append(expected + (eigen.eigen_scale(*expected),))
        checked += out_valid
        stimulus = (rst << 29) | (valid << 28) | ((c & 0xFFFF) << 12) | (lead_k << 6) | lead_l
        lines.append(f"{stimulus:08x} {out_valid:x} {out_data:04x}")
    check_coverage(results)
    if args.corrupt:
        for index, line in enumerate(lines):
            stimulus, out_valid, out_data = line.split()
            if out_valid == "1":
                lines[index] = f"{stimulus} {out_valid} {(int(out_data, 16) + 1) & 0xFFFF:04x}"
                break
    args.output.write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} cycles, {checked} results expected")


if __name__ == "__main__":
    main()
