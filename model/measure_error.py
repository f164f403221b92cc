#!/usr/bin/env python3
import argparse
import math
import sys

import numpy as np

import float_solver
import gen_cases as cases
import unwrap_model as model

SPLITS = [
    (3, 3, 8, 0, 0),
    (4, 4, 6, 0, 0),
    (2, 2, 8, 1, 1),
    (3, 3, 6, 1, 1),
    (2, 2, 6, 2, 2),
    (3, 3, 4, 2, 2),
    (2, 2, 4, 3, 3),
]


def surfaces():
    """(name, turns, weight, limit); a limit of None takes the one of the command line."""
    rng = np.random.default_rng(7)
    full = cases.uniform_weights(255)
    smooth = cases.bump(3, 30, 36, 10) + cases.ramp(0.04, -0.03)
    noisy_weight = cases.realistic_weights(rng)
    low_turns, low_weight = cases.low_quality(smooth, cases.realistic_weights(rng), rng, 20, 44, 8)
    random_weight = np.random.default_rng(180).integers(180, 256, (model.SIZE, model.SIZE))
    spread_weight = np.random.default_rng(1).integers(64, 256, (model.SIZE, model.SIZE))
    single_50 = cases.uniform_weights(50)
    single_50[30, 30] = 255
    single_100 = cases.uniform_weights(100)
    single_100[30, 30] = 255
    column_68 = cases.uniform_weights(68)
    column_68[:, 23] = 255
    steep_weight = np.random.default_rng(101).integers(64, 256, (model.SIZE, model.SIZE))
    rows, columns = np.indices((model.SIZE, model.SIZE))
    disc = (rows - 32) ** 2 + (columns - 32) ** 2 <= 20 * 20
    ramp = cases.ramp(0.2, 0.15)
    bump = cases.bump(6, 30, 34, 10)
    cosine_c = np.cos(np.pi * columns / 63)
    cosine_r = np.cos(np.pi * rows / 63)
    row_60 = cases.uniform_weights(60)
    row_60[5, :] = 255
    steep_110 = np.random.default_rng(110).integers(64, 256, (model.SIZE, model.SIZE))
    column_40 = cases.uniform_weights(40)
    column_40[:, 10] = 255
    band_40 = cases.uniform_weights(40)
    band_40[:, 11:13] = 255
    return [
        ("ramp 0.05, 0.03", cases.ramp(0.05, 0.03), full, None),
        ("ramp 0.2, 0.15", ramp, full, None),
        ("bump 6 turns", bump, full, None),
        ("saddle 8 turns", cases.saddle(8), full, None),
        ("noisy bump", cases.noisy(smooth, rng, 0.05), noisy_weight, None),
        ("low-quality disc", cases.noisy(low_turns, rng, 0.03), low_weight, None),
        ("cosine rows, w 16", cases.cosine_rows(0.75), cases.uniform_weights(16), None),
        ("ramp 0.2 along rows, weight 144", cases.ramp(0, 0.2), cases.uniform_weights(144), None),
        ("ramp 0.2, 0.15, weight 160", ramp, cases.uniform_weights(160), None),
        ("bump of 6 turns, weight 200", bump, cases.uniform_weights(200), None),
        ("ramp 0.2, 0.15, random weights 180 to 255", ramp, random_weight, None),
        ("ramp 0.2, 0.15, weight 50, one pixel 255", ramp, single_50, None),
        ("ramp 0.2, 0.15, weight 50, one pixel 255, limit 32", ramp, single_50, 32),
        ("bump of 6 turns, weight 100, one pixel 255", bump, single_100, None),
        ("ramp 0.2, 0.15, random weights 64 to 255, limit 16", ramp, spread_weight, 16),
        ("ramp 0.45, 0, random weights 64 to 255, seed 101, limit 16", cases.ramp(0.45, 0), steep_weight, 16),
        ("ramp 0.2, 0.15, column 23 of 255 in weight 68", ramp, column_68, None),
        ("ramp 0.2, 0.15, column 23 of 255 in weight 68, limit 32", ramp, column_68, 32),
        ("bump of 6 turns, realistic weights, seed 1", bump, cases.realistic_weights(np.random.default_rng(1)), None),
        ("bump of 6 turns, realistic weights, seed 2", bump, cases.realistic_weights(np.random.default_rng(2)), None),
        ("bump of 6 turns, realistic weights, seed 3", bump, cases.realistic_weights(np.random.default_rng(3)), None),
        ("ramp 0.2, 0.15, disc of 255 in weight 0", ramp, np.where(disc, 255, 0), None),
        ("ramp 0.2, 0.15, disc of 255 in weight 100", ramp, np.where(disc, 255, 100), None),
        ("ramp 0.2, 0.15, disc of 255 in weight 40", ramp, np.where(disc, 255, 40), None),
        ("bump of 6 turns, disc of 255 in weight 40", bump, np.where(disc, 255, 40), None),
        ("ramp 0.4, -0.01, weight 255", cases.ramp(0.4, -0.01), full, None),
        ("ramp 0.4, -0.01, weight 255, limit 16", cases.ramp(0.4, -0.01), full, 16),
        ("ramp 0.4, -0.01, weight 255, limit 32", cases.ramp(0.4, -0.01), full, 32),
        ("ramp 0.3635, -0.0089, weight 88, limit 16", cases.ramp(0.3635, -0.0089), cases.uniform_weights(88), 16),
        ("0.025 (cos(pi c / 63) + cos(pi r / 63)), weight 255", 0.025 * (cosine_c + cosine_r), full, None),
        ("0.0881 c + 0.0884 r + 0.0227 cos(pi c / 63), weight 255", 0.0881 * columns + 0.0884 * rows + 0.0227 * cosine_c,
         full, None),
        ("ramp 0.15, 0.2, row 5 of 255 in weight 60, limit 32", cases.ramp(0.15, 0.2), row_60, 32),
        ("ramp 0.45, 0, random weights 64 to 255, seed 110, limit 16", cases.ramp(0.45, 0), steep_110, 16),
        ("ramp 0.3, 0, column 10 of 255 in weight 40", cases.ramp(0.3, 0), column_40, None),
        ("ramp 0.3, 0, column 10 of 255 in weight 40, limit 16", cases.ramp(0.3, 0), column_40, 16),
        ("ramp 0.2, 0.15, columns 11 and 12 of 255 in weight 40, limit 16", ramp, band_40, 16),
    ]


class FloatEigen(model.Preconditioner):
    """Transform passes with another split; the eigenvalue division in floating point."""

    def __init__(self, shifts):
        self.shifts = shifts

    def fine(self, l):
        return [0] * model.SIZE

    def eigen(self, coefficient, k, l):
        if k == 0 and l == 0:
            return 0
        eigenvalue = 4 - 2 * math.cos(math.pi * k / 64) - 2 * math.cos(math.pi * l / 64)
        exact = coefficient / eigenvalue / 2.0 ** self.shifts[2]
        return int(math.copysign(math.floor(abs(exact) + 0.5), exact))


class ExactTransform(model.Preconditioner):
    """The exact Poisson solve of the float PCG in place of the fixed-point passes, rounded to z's format."""

    def apply(self, r, rails):
        return np.floor(float_solver.poisson(r * 2.0**-14) * 1024 + 0.5).astype(np.int64)


def error(fixed, reference, mask):
    difference = (fixed - reference)[mask]
    difference -= difference.mean()
    return math.sqrt(np.mean(difference**2)), np.abs(difference).max()


def rail_summary(rails):
    hits = [f"{stage} {count}" for stage, count in rails.items() if count]
    return ", ".join(hits) if hits else "none"


def measure(limit, preconditioner=None):
    rows = surfaces()
    width = max(len(row[0]) for row in rows)
    header = (
        f"{'surface':{width}} {'it.':>3} {'residual':>9} {'float res.':>10}"
        f" {'vs PCG rms':>10} {'max':>7} {'vs LS rms':>9} {'max':>7} {'PCG-LS':>7}  saturated values"
    )
    print(f"Fixed point against float PCG at the same iteration and the direct least-squares solution, limit {limit}")
    print(header)
    print("-" * len(header))
    for name, turns, weight, own_limit in rows:
        phase = cases.quantize(turns)
        solution = model.solve(phase, weight, limit=own_limit or limit, preconditioner=preconditioner)
        problem = float_solver.Problem(phase, weight)
        reference = float_solver.pcg(problem, solution.iterations)
        direct, mask = float_solver.direct(problem)
        fixed = solution.x / 1024.0
        pcg_rms, pcg_max = error(fixed, reference.x, mask)
        ls_rms, ls_max = error(fixed, direct, mask)
        float_rms, _ = error(reference.x, direct, mask)
        print(
            f"{name:{width}} {solution.iterations:3d} {solution.residual * 2.0**-28:9.2e} {reference.history[-1]:10.2e}"
            f" {pcg_rms:10.5f} {pcg_max:7.4f} {ls_rms:9.5f} {ls_max:7.4f} {float_rms:7.5f}  {rail_summary(solution.rails)}"
        )


def compare_splits(limit):
    print()
    print(f"RMS error against the direct solution by split (A, B, eigen, C, D), limit {limit}")
    print("The eigenvalue division is rounded from floating point here, for every split.")
    names = [row[0] for row in surfaces()]
    print(f"{'split':16}" + "".join(f" {name[:10]:>10}" for name in names) + "  saturated values")
    for split in SPLITS:
        assert sum(split) == 14
        preconditioner = FloatEigen(split)
        row = []
        rails = dict.fromkeys(model.STAGES, 0)
        for _, turns, weight, own_limit in surfaces():
            phase = cases.quantize(turns)
            solution = model.solve(phase, weight, limit=own_limit or limit, preconditioner=preconditioner)
            direct, mask = float_solver.direct(float_solver.Problem(phase, weight))
            row.append(error(solution.x / 1024.0, direct, mask)[0])
            for stage, count in solution.rails.items():
                rails[stage] += count
        print(f"{str(split):16}" + "".join(f" {value:10.5f}" for value in row) + f"  {rail_summary(rails)}")


def main(arguments):
    parser = argparse.ArgumentParser(description="Measure the fixed-point error of the model.")
    parser.add_argument("--limit", type=int, default=8, help="iteration limit, threshold 0")
    parser.add_argument("--splits", action="store_true", help="also compare other transform scalings")
    parser.add_argument("--exact-transform", action="store_true", help="the exact Poisson solve as the preconditioner")
    options = parser.parse_args(arguments)
    measure(options.limit, ExactTransform() if options.exact_transform else None)
    if options.splits:
        compare_splits(options.limit)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
