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


def samples(rng):
    # every position with each extreme coefficient and one random one
    for k in range(64):
        for l in range(64):
            for c in EXTREMES + (rng.randint(-32768, 32767),):
                yield c, k, l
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    edges = list(cycles(rng))
    # the indices on the ports at each edge belong to the coefficient LEAD edges later
    indices = [(k, l) for _, _, _, k, l in edges[LEAD:]]
    indices += [(rng.randint(0, 63), rng.randint(0, 63)) for _ in range(LEAD)]

    pipe = [None] * LATENCY
    lines = []
    checked = 0
    for (rst, valid, c, k, l), (lead_k, lead_l) in zip(edges, indices):
        pipe = [None] * LATENCY if rst else [(c, k, l) if valid else None] + pipe[:-1]
        expected = pipe[-1]
        out_valid = 1 if expected is not None else 0
        out_data = eigen.eigen_scale(*expected) & 0xFFFF if expected else 0
        checked += out_valid
        stimulus = (rst << 29) | (valid << 28) | ((c & 0xFFFF) << 12) | (lead_k << 6) | lead_l
        lines.append(f"{stimulus:08x} {out_valid:x} {out_data:04x}")
    args.output.write_text("\n".join(lines) + "\n")
    print(f"{len(lines)} cycles, {checked} results expected")


if __name__ == "__main__":
    main()
