#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import os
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
    column_50 = cases.uniform_weights(50)
    column_50[:, 32] = 255
    row_53 = cases.uniform_weights(53)
    row_53[50, :] = 255
    row_15 = cases.uniform_weights(31)
    row_15[15, :] = 255
    row_36 = cases.uniform_weights(31)
    row_36[36, :] = 255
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
        ("ramp 0.43, 0, weight 255", cases.ramp(0.43, 0), full, None),
        ("ramp 0.1, 0.3, column 32 of 255 in weight 50, limit 32", cases.ramp(0.1, 0.3), column_50, 32),
        ("ramp 0.29, 0.11, row 50 of 255 in weight 53, limit 32", cases.ramp(0.29, 0.11), row_53, 32),
        ("ramp -0.39, 0.068, row 15 of 255 in weight 31, limit 16", cases.ramp(-0.39, 0.068), row_15, 16),
        ("ramp -0.4337, -0.0054, row 36 of 255 in weight 31, limit 32", cases.ramp(-0.4337, -0.0054), row_36, 32),
    ]


# RANDOM DRAWS
# Sets of clean regions drawn at random: (name, kind, seed, count). Each draw is (row slope, column slope, weight
# level, line, line index, limit), with line None for a region of one weight.
ONE_WEIGHT = "one weight: ramps of 0.2 to 0.49 turn a pixel down the rows or across the columns, levels 1 to 255, limits 8 to 32"
LOW_LINES = ("columns and rows of 255 at index 1 to 62 in one weight of 30 to 49 under 0.2 to 0.49 turn a pixel across"
             " and 0 to 0.3 along, either sign")
DRAWS = (
    (ONE_WEIGHT, "one", 46, 240),
    (ONE_WEIGHT, "one", 47, 960),
    ("columns of 255 in one weight of 50 to 70 under 0.1 to 0.25 turn a row and 0.2 to 0.4 turn a column, limit 32",
     "column", 44, 180),
    ("rows of 255 in one weight of 50 to 70 under 0.2 to 0.4 turn a row and 0.1 to 0.25 turn a column, limit 32",
     "row", 45, 40),
    (LOW_LINES + ", limit 16", 16, 48, 84),
    (LOW_LINES + ", limit 32", 32, 48, 84),
)


def draws(index):
    _, kind, seed, count = DRAWS[index]
    rng = np.random.default_rng(seed)
    for _ in range(count):
        if kind in (16, 32):
            line = str(rng.choice(["column", "row"]))
            position = int(rng.integers(1, 63))
            level = int(rng.integers(30, 50))
            across = rng.uniform(0.2, 0.49) * rng.choice([-1, 1])
            along = rng.uniform(0, 0.3) * rng.choice([-1, 1])
            slopes = (along, across) if line == "column" else (across, along)
            yield *slopes, level, line, position, kind
        elif kind == "one":
            slope = rng.uniform(0.2, 0.49) * rng.choice([-1, 1])
            level = int(rng.integers(1, 256))
            limit = int(rng.choice([8, 16, 32]))
            row_slope, column_slope = (slope, 0.0) if rng.integers(2) else (0.0, slope)
            yield row_slope, column_slope, level, None, 0, limit
        else:
            level = int(rng.integers(50, 71))
            line = int(rng.integers(1, 63))
            along = rng.uniform(0.1, 0.25) * rng.choice([-1, 1])
            across = rng.uniform(0.2, 0.4) * rng.choice([-1, 1])
            if kind == "column":
                yield along, across, level, "column", line, 32
            else:
                yield across, along, level, "row", line, 32


def draw_error(draw):
    """RMS errors in output LSBs of the model and of the double-precision PCG against least squares."""
    row_slope, column_slope, level, line, index, limit = draw
    weight = cases.uniform_weights(level)
    if line == "column":
        weight[:, index] = 255
    elif line == "row":
        weight[index, :] = 255
    phase = cases.quantize(cases.ramp(row_slope, column_slope))
    solution = model.solve(phase, weight, limit=limit)
    problem = float_solver.Problem(phase, weight)
    direct, mask = float_solver.direct(problem)
    pcg = float_solver.pcg(problem, limit).x
    return (error(solution.x / 1024.0, direct, mask)[0] * 1024, error(pcg, direct, mask)[0] * 1024, solution.rails["r"],
            solution.rails["read"])


def measure_draws(workers):
    # The direct solutions are dense solves, one thread each, so that the workers do not contend for the cores.
    os.environ.setdefault("OMP_NUM_THREADS", "1")
    os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
    print()
    print("Random draws of clean regions: RMS error in output LSBs against least squares, threshold 0")
    with concurrent.futures.ProcessPoolExecutor(max_workers=workers) as pool:
        for index, (name, _, seed, count) in enumerate(DRAWS):
            found = list(pool.map(draw_error, draws(index)))
            model_errors = np.array([row[0] for row in found])
            pcg_errors = np.array([row[1] for row in found])
            print(f"{name} (seed {seed}):")
            print(f"  {count} regions, largest {model_errors.max():.2f}, mean {model_errors.mean():.2f},"
                  f" over 2: {int(np.sum(model_errors > 2))}, over 7: {int(np.sum(model_errors > 7))},"
                  f" r at its rails in {sum(1 for row in found if row[2])}, its read in"
                  f" {sum(1 for row in found if row[3])}; double-precision PCG largest"
                  f" {pcg_errors.max():.3f}")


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


def test_region_error(item):
    """RMS errors in output LSBs against least squares of the model and of the double-precision PCG, and the rails."""
    phase, weight, limit = item
    solution = model.solve(phase, weight, limit=limit)
    problem = float_solver.Problem(phase, weight)
    direct, mask = float_solver.direct(problem)
    pcg = float_solver.pcg(problem, limit).x
    rails = {stage: count for stage, count in solution.rails.items() if count}
    return error(solution.x / 1024.0, direct, mask)[0] * 1024, error(pcg, direct, mask)[0] * 1024, rails


def measure_test_regions(workers):
    """Every clean region of tests/model/test_accuracy.py, with its bound."""
    os.environ.setdefault("OMP_NUM_THREADS", "1")
    os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "model"))
    import test_accuracy

    keys = list(test_accuracy.SURFACES)
    items = [(test_accuracy.SURFACES[key][0], test_accuracy.SURFACES[key][1], key[2]) for key in keys]
    print("Regions of tests/model/test_accuracy.py: RMS error in output LSBs against least squares, threshold 0")
    print(f"{'region':90} {'limit':>5} {'bound':>5} {'fixed':>7} {'PCG':>7}  saturated values")
    with concurrent.futures.ProcessPoolExecutor(max_workers=workers) as pool:
        for key, (fixed, pcg, rails) in zip(keys, pool.map(test_region_error, items)):
            bound = test_accuracy.SURFACES[key][2] * 1024
            print(f"{key[0] + ', ' + key[1]:90} {key[2]:5d} {bound:5.0f} {fixed:7.2f} {pcg:7.2f}  {rails or 'none'}")


def main(arguments):
    parser = argparse.ArgumentParser(description="Measure the fixed-point error of the model.")
    parser.add_argument("--limit", type=int, default=8, help="iteration limit, threshold 0")
    parser.add_argument("--splits", action="store_true", help="also compare other transform scalings")
    parser.add_argument("--exact-transform", action="store_true", help="the exact Poisson solve as the preconditioner")
    parser.add_argument("--draws", action="store_true", help="only the random draws of clean regions")
    parser.add_argument("--workers", type=int, default=4, help="processes for the random draws")
    parser.add_argument("--test-regions", action="store_true", help="only the regions of the accuracy test")
    options = parser.parse_args(arguments)
    if options.test_regions:
        measure_test_regions(options.workers)
        return 0
    if options.draws:
        measure_draws(options.workers)
        return 0
    measure(options.limit, ExactTransform() if options.exact_transform else None)
    if options.splits:
        compare_splits(options.limit)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
