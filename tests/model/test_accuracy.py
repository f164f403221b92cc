import concurrent.futures
import math
import pathlib
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import float_solver  # noqa: E402
import gen_cases  # noqa: E402
import unwrap_model as model  # noqa: E402
from unwrap_model import SIZE  # noqa: E402

# Bounds in turns, from Phase unwrapper plan, Accuracy: within 1.6 output LSBs on clean surfaces of one weight, and
# at most 7 output LSBs where the weights vary over a clean region. They hold where the double-precision PCG with the
# same preconditioner comes within one output LSB of the least-squares solution at the region's limit.
UNIFORM_BOUND = 1.6 * 2.0**-10
VARYING_BOUND = 7 * 2.0**-10
CONVERGED = 2.0**-10
LIMITS = (8, 32)
LIMITS_ALL = (8, 16, 32)
LEVELS = (128, 144, 160, 200, 230, 255)
WORKERS = 4

# SURFACES
CLEAN = {
    "ramp 0.2 along rows": gen_cases.ramp(0, 0.2),
    "ramp 0.2, 0.15": gen_cases.ramp(0.2, 0.15),
    "bump of 6 turns": gen_cases.bump(6, 30, 34, 10),
}
SINGLE_SEED = 2024
SINGLE_COUNT = 12
NARROW_SEEDS = (1, 3, 4, 5)
RANDOM_SEEDS = (1, 2, 3, 4, 5, 6)
REALISTIC_SEEDS = (1, 2, 3)
LINE_LEVELS = (50, 68, 80, 100)
LINE_SLOPES = ((0.1, 0.05), (0.2, 0.05), (0.2, 0.15))
STEEP_RAMPS = ((100, (0.35, 0.35)), (101, (0.45, 0)), (101, (0, 0.45)))
STEEP_SEEDS = (102, 103, 104, 105, 106, 107)
STEEP_ROW_SEEDS = (110, 111, 112, 113, 114, 115)
STEEP_LINE_SEED = 44
STEEP_LINE_COUNT = 8  # of each sign of the crossing, for columns and for rows
STEEP_LINE_LIMITS = (16, 32)
LOW_LINE_SEED = 49
LOW_LINE_COUNT = 4  # of each sign of the crossing, for columns and for rows
ONE_WEIGHT_RAMPS = (
    (0.4, -0.01, 255, 8), (0.4, -0.01, 255, 16), (0.4, -0.01, 255, 32), (0.35, 0.003, 255, 8),
    (0.3635, -0.0089, 88, 16), (-0.4058, 0.006, 193, 32), (0.35, 0, 203, 32), (0.3, 0.02, 1, 8), (-0.45, -0.02, 1, 32),
)
ONE_WEIGHT_SEED = 38
ONE_WEIGHT_COUNT = 24
_ROWS, _COLUMNS = np.indices((SIZE, SIZE))
_INDEX = np.arange(SIZE)
DISC = (_ROWS - 32) ** 2 + (_COLUMNS - 32) ** 2 <= 20 * 20


def uniform_surfaces():
    for name, turns in CLEAN.items():
        for level in LEVELS:
            for limit in LIMITS:
                yield name, f"weight {level}", limit, gen_cases.quantize(turns), gen_cases.uniform_weights(level)

    # smooth surfaces whose small r would take the scale to 6 in the first iteration
    for height in (1, 3):
        turns = height * (np.cos(np.pi * _INDEX / 63)[:, None] + np.cos(np.pi * _INDEX / 63)[None, :]) / 2
        yield f"cosine of {2 * height} turns", "weight 255", 8, gen_cases.quantize(turns), gen_cases.uniform_weights(255)
    cosine = np.cos(np.pi * _COLUMNS / 63)
    turns = 0.025 * (cosine + np.cos(np.pi * _ROWS / 63))
    yield "0.025 (cos(pi column / 63) + cos(pi row / 63))", "weight 255", 8, gen_cases.quantize(turns), gen_cases.uniform_weights(255)
    turns = 0.0881 * _COLUMNS + 0.0884 * _ROWS + 0.0227 * cosine
    yield "0.0881 column + 0.0884 row + 0.0227 cos(pi column / 63)", "weight 255", 8, gen_cases.quantize(turns), gen_cases.uniform_weights(255)

    # steep ramps down the rows, whose rows of r have a large mean
    for row_slope, column_slope, level, limit in ONE_WEIGHT_RAMPS:
        turns = gen_cases.ramp(row_slope, column_slope)
        yield f"ramp {row_slope}, {column_slope}", f"weight {level}", limit, gen_cases.quantize(turns), gen_cases.uniform_weights(level)
    rng = np.random.default_rng(ONE_WEIGHT_SEED)
    for _ in range(ONE_WEIGHT_COUNT):
        row_slope = rng.uniform(0.3, 0.45) * rng.choice([-1, 1])
        column_slope = rng.uniform(-0.02, 0.02)
        level = int(rng.integers(1, 256))
        limit = int(rng.choice(LIMITS_ALL))
        turns = gen_cases.ramp(row_slope, column_slope)
        yield (f"ramp {row_slope:.4f}, {column_slope:.4f}", f"weight {level}", limit, gen_cases.quantize(turns),
               gen_cases.uniform_weights(level))


def varying_surfaces():
    # one weight with a single pixel of 255
    weight = gen_cases.uniform_weights(50)
    weight[30, 30] = 255
    for limit in LIMITS:
        yield "ramp 0.2, 0.15", "weight 50, pixel (30, 30) at 255", limit, gen_cases.quantize(CLEAN["ramp 0.2, 0.15"]), weight

    rng = np.random.default_rng(SINGLE_SEED)
    for index in range(SINGLE_COUNT):
        for kind in ("ramp", "bump"):
            level = int(rng.integers(64, 111))
            row, column = (int(value) for value in rng.integers(0, SIZE, 2))
            weight = gen_cases.uniform_weights(level)
            weight[row, column] = 255
            if kind == "ramp":
                slopes = rng.uniform(0.05, 0.3, 2) * rng.choice([-1, 1], 2)
                name = f"ramp {slopes[0]:.3f}, {slopes[1]:.3f}"
                turns = gen_cases.ramp(*slopes)
            else:
                height, width = rng.uniform(2, 8), rng.uniform(6, 14)
                centre = (int(value) for value in rng.integers(16, 48, 2))
                name = f"bump of {height:.2f} turns, width {width:.1f}"
                turns = gen_cases.bump(height, *centre, width)
            yield name, f"weight {level}, pixel ({row}, {column}) at 255", 8, gen_cases.quantize(turns), weight

    # independent random weights
    for seed in NARROW_SEEDS:
        rng = np.random.default_rng(seed)
        slopes = rng.uniform(-0.2, 0.2, 2)
        weight = rng.integers(180, 256, (SIZE, SIZE))
        for limit in LIMITS:
            yield f"ramp {slopes[0]:.3f}, {slopes[1]:.3f}", f"weights 180 to 255, seed {seed}", limit, gen_cases.quantize(gen_cases.ramp(*slopes)), weight
    weight = np.random.default_rng(1).integers(128, 256, (SIZE, SIZE))
    for limit in LIMITS:
        yield "bump of 6 turns", "weights 128 to 255, seed 1", limit, gen_cases.quantize(CLEAN["bump of 6 turns"]), weight
    for seed in RANDOM_SEEDS:
        rng = np.random.default_rng(seed)
        slopes = rng.uniform(-0.2, 0.2, 2)
        weight = rng.integers(64, 256, (SIZE, SIZE))
        yield f"ramp {slopes[0]:.3f}, {slopes[1]:.3f}", f"weights 64 to 255, seed {seed}", 16, gen_cases.quantize(gen_cases.ramp(*slopes)), weight

    # the plan's realistic weight maps
    for seed in REALISTIC_SEEDS:
        weight = gen_cases.realistic_weights(np.random.default_rng(seed))
        yield "bump of 6 turns", f"realistic weights, seed {seed}", 8, gen_cases.quantize(CLEAN["bump of 6 turns"]), weight

    # a full-weight disc of radius 20 in weight 100, and masked by zero weights
    for name in ("ramp 0.2, 0.15", "bump of 6 turns"):
        phase = gen_cases.quantize(CLEAN[name])
        yield name, "disc of 255 in weight 100", 8, phase, np.where(DISC, 255, 100)
        yield name, "disc of 255 in weight 0", 8, phase, np.where(DISC, 255, 0)

    # a full-weight column or row across one lower weight, and steep ramps at random weights
    yield from line_surfaces()
    yield from steep_line_surfaces()
    yield from low_line_surfaces()
    yield from steep_surfaces()


def line_weights(level, line, index):
    weight = gen_cases.uniform_weights(level)
    if line == "column":
        weight[:, index] = 255
    else:
        weight[index, :] = 255
    return weight


def line_surfaces():
    for line, slopes in (("column", (0.2, 0.15)), ("row", (0.15, 0.2))):
        phase = gen_cases.quantize(gen_cases.ramp(*slopes))
        for limit in LIMITS:
            yield f"ramp {slopes[0]}, {slopes[1]}", f"{line} 23 of 255 in weight 68", limit, phase, line_weights(68, line, 23)

    # lines near the border and at other weights
    for line, index, level in (("row", 5, 60), ("column", 5, 60), ("row", 46, 83)):
        slopes = (0.2, 0.15) if line == "column" else (0.15, 0.2)
        phase = gen_cases.quantize(gen_cases.ramp(*slopes))
        yield f"ramp {slopes[0]}, {slopes[1]}", f"{line} {index} of 255 in weight {level}", 32, phase, line_weights(level, line, index)

    # ramps that rise 0.1 or 0.2 turn a pixel along the line
    for level in LINE_LEVELS:
        for line in ("column", "row"):
            weight = line_weights(level, line, 31)
            for along, across in LINE_SLOPES:
                slopes = (along, across) if line == "column" else (across, along)
                phase = gen_cases.quantize(gen_cases.ramp(*slopes))
                for limit in LIMITS:
                    yield f"ramp {slopes[0]}, {slopes[1]}", f"{line} 31 of 255 in weight {level}", limit, phase, weight


def steep_line_surfaces():
    """Full-weight columns and rows in one weight of 50 to 100 under ramps that cross them at 0.2 to 0.45 turn a pixel."""
    cases = [("column", 32, 50, 0.1, 0.3), ("row", 50, 53, 0.29, 0.11)]
    rng = np.random.default_rng(STEEP_LINE_SEED)
    for line in ("column", "row"):
        for sign in (1, -1):
            for _ in range(STEEP_LINE_COUNT):
                index = int(rng.integers(1, SIZE - 1))
                level = int(rng.integers(50, 101))
                across = sign * rng.uniform(0.2, 0.45)
                along = rng.uniform(0.05, 0.25) * rng.choice([-1, 1])
                slopes = (along, across) if line == "column" else (across, along)
                cases.append((line, index, level, *slopes))
    for line, index, level, row_slope, column_slope in cases:
        phase = gen_cases.quantize(gen_cases.ramp(row_slope, column_slope))
        for limit in STEEP_LINE_LIMITS:
            yield (f"ramp {row_slope:.4f}, {column_slope:.4f}", f"{line} {index} of 255 in weight {level}", limit, phase,
                   line_weights(level, line, index))


def low_line_surfaces():
    """Full-weight columns and rows in one weight of 30 to 49 under ramps that cross them at 0.2 to 0.49 turn a pixel."""
    cases = [("row", 15, 31, -0.39, 0.068), ("row", 36, 31, -0.4337, -0.0054)]
    rng = np.random.default_rng(LOW_LINE_SEED)
    for line in ("column", "row"):
        for sign in (1, -1):
            for _ in range(LOW_LINE_COUNT):
                index = int(rng.integers(1, SIZE - 1))
                level = int(rng.integers(30, 50))
                across = sign * rng.uniform(0.2, 0.49)
                along = rng.uniform(0, 0.3) * rng.choice([-1, 1])
                slopes = (along, across) if line == "column" else (across, along)
                cases.append((line, index, level, *slopes))
    for line, index, level, row_slope, column_slope in cases:
        phase = gen_cases.quantize(gen_cases.ramp(row_slope, column_slope))
        for limit in STEEP_LINE_LIMITS:
            yield (f"ramp {row_slope:.4f}, {column_slope:.4f}", f"{line} {index} of 255 in weight {level}", limit, phase,
                   line_weights(level, line, index))


def steep_surfaces():
    for seed, slopes in STEEP_RAMPS:
        weight = np.random.default_rng(seed).integers(64, 256, (SIZE, SIZE))
        phase = gen_cases.quantize(gen_cases.ramp(*slopes))
        yield f"ramp {slopes[0]}, {slopes[1]}", f"weights 64 to 255, seed {seed}", 16, phase, weight
    for seed in STEEP_SEEDS:
        rng = np.random.default_rng(seed)
        weight = rng.integers(64, 256, (SIZE, SIZE))
        slopes = rng.uniform(0.3, 0.45, 2) * rng.choice([-1, 1], 2)
        if seed % 3 == 0:
            slopes[1] = 0
        phase = gen_cases.quantize(gen_cases.ramp(*slopes))
        yield f"ramp {slopes[0]:.3f}, {slopes[1]:.3f}", f"weights 64 to 255, seed {seed}", 16, phase, weight
    phase = gen_cases.quantize(gen_cases.ramp(0.45, 0))
    for seed in STEEP_ROW_SEEDS:
        weight = np.random.default_rng(seed).integers(64, 256, (SIZE, SIZE))
        yield "ramp 0.45, 0", f"weights 64 to 255, seed {seed}", 16, phase, weight


def wide_ratio_surfaces():
    for name in ("ramp 0.2, 0.15", "bump of 6 turns"):
        yield name, "disc of 255 in weight 40", 8, gen_cases.quantize(CLEAN[name]), np.where(DISC, 255, 40)

    # full-weight lines between the input pairs, which the pair minimums do not see
    band = gen_cases.uniform_weights(40)
    band[:, 11:13] = 255
    column = gen_cases.uniform_weights(40)
    column[:, 10] = 255
    for limit in (8, 16):
        yield "ramp 0.2, 0.15", "columns 11 and 12 of 255 in weight 40", limit, gen_cases.quantize(CLEAN["ramp 0.2, 0.15"]), band
        yield "ramp 0.3, 0", "column 10 of 255 in weight 40", limit, gen_cases.quantize(gen_cases.ramp(0.3, 0)), column


SURFACES = {}
for bound, surfaces in ((UNIFORM_BOUND, uniform_surfaces()), (VARYING_BOUND, varying_surfaces()),
                        (VARYING_BOUND, wide_ratio_surfaces())):
    for name, weights, limit, phase, weight in surfaces:
        SURFACES[name, weights, limit] = (phase, weight, bound)

# Regions at limit 8 where the double-precision PCG itself is more than one output LSB off. The plan gives both
# figures for them, and the test holds only that the PCG has not converged there. Each comes back within its bound
# at limit 16 or 32.
UNCONVERGED = {
    ("ramp 0.2, 0.15", "column 23 of 255 in weight 68", 8),
    ("ramp 0.1, 0.05", "column 31 of 255 in weight 50", 8),
    ("ramp 0.2, 0.05", "column 31 of 255 in weight 50", 8),
    ("ramp 0.2, 0.15", "column 31 of 255 in weight 50", 8),
    ("ramp 0.05, 0.1", "row 31 of 255 in weight 50", 8),
    ("ramp 0.05, 0.2", "row 31 of 255 in weight 50", 8),
    ("ramp 0.15, 0.2", "row 31 of 255 in weight 50", 8),
    ("ramp 0.2, 0.15", "column 31 of 255 in weight 68", 8),
    ("ramp 0.05, 0.1", "row 31 of 255 in weight 68", 8),
    ("ramp 0.05, 0.2", "row 31 of 255 in weight 68", 8),
    ("ramp 0.2, 0.15", "columns 11 and 12 of 255 in weight 40", 8),
    ("ramp 0.3, 0", "column 10 of 255 in weight 40", 8),
}


# Listed misses: full-weight lines in weights 30 to 49 under steep ramps, where the 16-bit read of r and the
# 16-bit passes of the transform, z and p round away the residual of the bulk below the line (design review row
# DR-67). Each must still miss its bound, so that a mend shows up as a failure until it leaves this list.
LISTED_MISSES = {
    ("ramp -0.3900, 0.0680", "row 15 of 255 in weight 31", 16),
    ("ramp -0.4337, -0.0054", "row 36 of 255 in weight 31", 16),
    ("ramp -0.4337, -0.0054", "row 36 of 255 in weight 31", 32),
    ("ramp 0.2156, 0.3080", "column 56 of 255 in weight 31", 16),
    ("ramp 0.2041, -0.4524", "column 53 of 255 in weight 37", 16),
    ("ramp 0.2041, -0.4524", "column 53 of 255 in weight 37", 32),
    ("ramp 0.2511, -0.2297", "row 36 of 255 in weight 39", 16),
    ("ramp 0.4560, -0.1625", "row 7 of 255 in weight 40", 16),
    ("ramp 0.3983, -0.0865", "row 39 of 255 in weight 39", 16),
    ("ramp -0.4886, -0.0613", "row 12 of 255 in weight 37", 16),
    ("ramp -0.4564, -0.0869", "row 2 of 255 in weight 32", 16),
}


def parameters():
    for key in SURFACES:
        yield pytest.param(*key, id=f"{key[0]}, {key[1]}, limit {key[2]}")


# ERROR AGAINST THE DIRECT SOLUTION

def rms_error(x, direct, mask):
    difference = (x - direct)[mask]
    difference -= difference.mean()
    return math.sqrt(np.mean(difference**2))


def reference_errors(phase, weight, limits):
    """RMS error in turns of the double-precision PCG at each limit, and the direct solution."""
    problem = float_solver.Problem(phase, weight)
    direct, mask = float_solver.direct(problem)
    return {limit: rms_error(float_solver.pcg(problem, limit).x, direct, mask) for limit in limits}, direct, mask


@pytest.fixture(scope="module")
def errors():
    """RMS error in turns of the model and of the double-precision PCG for every surface at its limit."""
    found = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=WORKERS) as pool:
        solves = {
            key: pool.submit(model.solve, phase, weight, limit=key[2], threshold=0)
            for key, (phase, weight, _) in SURFACES.items()
        }

        # The direct solutions are dense solves. They run here while the workers run the model, because
        # every worker's own threaded solve would contend for the same cores.
        references = {}
        for key, (phase, weight, _) in SURFACES.items():
            if key[:2] not in references:
                limits = sorted(other[2] for other in SURFACES if other[:2] == key[:2])
                references[key[:2]] = reference_errors(phase, weight, limits)
            pcg, direct, mask = references[key[:2]]
            solution = solves[key].result()
            found[key] = (rms_error(solution.x / 1024.0, direct, mask), pcg[key[2]], solution.rails)
    return found


def test_unconverged_regions_are_present():
    assert UNCONVERGED <= set(SURFACES)


def test_listed_misses_are_present():
    assert LISTED_MISSES <= set(SURFACES)
    assert not LISTED_MISSES & UNCONVERGED


@pytest.mark.parametrize("surface, weights, limit", list(parameters()))
def test_clean_surface_error(errors, surface, weights, limit):
    key = surface, weights, limit
    rms, pcg, _ = errors[key]
    if key in UNCONVERGED:
        assert pcg > CONVERGED, f"{surface}, {weights}, limit {limit}: the PCG is {pcg * 1024:.2f} output LSBs off"
        return
    bound = SURFACES[key][2]
    message = (f"{surface}, {weights}, limit {limit}: RMS {rms:.5f} turn ({rms * 1024:.2f} output LSBs),"
               f" bound {bound:.5f}, double-precision PCG {pcg * 1024:.2f} output LSBs")
    if key in LISTED_MISSES:
        assert pcg <= CONVERGED, f"{message}: listed as a miss, but the PCG has not converged"
        assert rms > bound, f"{message}: listed as a miss, but within the bound"
        pytest.xfail(f"listed miss (DR-67): {message}")
    assert rms <= bound, message


# Rails that no clean region reaches: r, r as the transform reads it, and the passes of the transform
KEPT_OFF = ("read", "A", "B", "eigen", "C", "D", "r")


@pytest.mark.parametrize("surface, weights, limit", list(parameters()))
def test_clean_surface_stays_off_the_rails(errors, surface, weights, limit):
    rails = errors[surface, weights, limit][2]
    reached = {stage: rails[stage] for stage in KEPT_OFF if rails[stage]}
    assert not reached, f"{surface}, {weights}, limit {limit}: values at the rails {reached}"
