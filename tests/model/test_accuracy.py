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

# Bounds in turns, from Phase unwrapper plan, Accuracy: "near two output LSBs" on clean surfaces of one weight,
# "3 to 7 output LSBs" where the weights vary over a clean region
UNIFORM_BOUND = 3 * 2.0**-10
VARYING_BOUND = 7 * 2.0**-10
LIMITS = (8, 32)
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
_ROWS, _COLUMNS = np.indices((SIZE, SIZE))
DISC = (_ROWS - 32) ** 2 + (_COLUMNS - 32) ** 2 <= 20 * 20


def uniform_surfaces():
    for name, turns in CLEAN.items():
        for level in LEVELS:
            for limit in LIMITS:
                yield name, f"weight {level}", limit, gen_cases.quantize(turns), gen_cases.uniform_weights(level)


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


def wide_ratio_surfaces():
    for name in ("ramp 0.2, 0.15", "bump of 6 turns"):
        yield name, "disc of 255 in weight 40", 8, gen_cases.quantize(CLEAN[name]), np.where(DISC, 255, 40)


SURFACES = {}
for bound, surfaces in ((UNIFORM_BOUND, uniform_surfaces()), (VARYING_BOUND, varying_surfaces())):
    for name, weights, limit, phase, weight in surfaces:
        SURFACES[name, weights, limit] = (phase, weight, bound)
WIDE_RATIO = set()
for name, weights, limit, phase, weight in wide_ratio_surfaces():
    SURFACES[name, weights, limit] = (phase, weight, VARYING_BOUND)
    WIDE_RATIO.add((name, weights, limit))

# Edge weights 40 times apart over large areas: the 16-bit formats of r, z and p cannot hold both the range of the
# full-weight area and the precision of the rest (Phase unwrapper plan, Accuracy).
WIDE_RATIO_MISS = pytest.mark.xfail(
    strict=True, reason="a full-weight area inside weight 40 comes back 10 to 16 output LSBs RMS off, a listed miss"
)


def parameters():
    for key in SURFACES:
        marks = [WIDE_RATIO_MISS] if key in WIDE_RATIO else []
        yield pytest.param(*key, marks=marks, id=f"{key[0]}, {key[1]}, limit {key[2]}")


# ERROR AGAINST THE DIRECT SOLUTION

def rms_error(x, direct, mask):
    difference = (x / 1024.0 - direct)[mask]
    difference -= difference.mean()
    return math.sqrt(np.mean(difference**2))


@pytest.fixture(scope="module")
def errors():
    """RMS error in turns of every surface at its limit."""
    found = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=WORKERS) as pool:
        solves = {
            key: pool.submit(model.solve, phase, weight, limit=key[2], threshold=0)
            for key, (phase, weight, _) in SURFACES.items()
        }

        # The direct solutions are dense solves. They run here while the workers run the model, because
        # every worker's own threaded solve would contend for the same cores.
        directs = {}
        for key, (phase, weight, _) in SURFACES.items():
            if key[:2] not in directs:
                directs[key[:2]] = float_solver.direct(float_solver.Problem(phase, weight))
            found[key] = rms_error(solves[key].result().x, *directs[key[:2]])
    return found


@pytest.mark.parametrize("surface, weights, limit", list(parameters()))
def test_clean_surface_error(errors, surface, weights, limit):
    rms = errors[surface, weights, limit]
    bound = SURFACES[surface, weights, limit][2]
    assert rms <= bound, (
        f"{surface}, {weights}, limit {limit}: RMS {rms:.5f} turn ({rms * 1024:.2f} output LSBs),"
        f" bound {bound:.5f}"
    )
