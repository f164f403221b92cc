import pathlib
import subprocess
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import arith  # noqa: E402
import dct  # noqa: E402
import eigen  # noqa: E402
import float_solver  # noqa: E402
import gen_cases  # noqa: E402
import gen_extra_cases  # noqa: E402
import stencil  # noqa: E402
import unwrap_model as model  # noqa: E402
import vector  # noqa: E402
from divider import divide  # noqa: E402
from unwrap_model import (  # noqa: E402
    FLAG_CONVERGED,
    FLAG_LONG,
    FLAG_LONG_CONFIG,
    FLAG_REJECTED_CONFIG,
    FLAG_SHORT,
    FLAG_UNKNOWN_TYPE,
    FLAG_ZERO_DIVISOR,
    config_beat,
    pixel_beats,
    region_header,
    region_packet,
)

COMMITTED_CASES = ROOT / "tests" / "cases"
CASES = gen_cases.BUILT / "cases"
EXTRA_CASES = gen_cases.BUILT / "extra_cases"
FLAGS = (
    FLAG_CONVERGED
    | FLAG_ZERO_DIVISOR
    | FLAG_SHORT
    | FLAG_LONG
    | FLAG_UNKNOWN_TYPE
    | FLAG_REJECTED_CONFIG
    | FLAG_LONG_CONFIG
)


# ARITHMETIC

@pytest.mark.parametrize(
    "value, shift, expected",
    [
        (3, 1, 2),
        (-3, 1, -2),
        (1, 1, 1),
        (-1, 1, -1),
        (5, 2, 1),
        (6, 2, 2),
        (-6, 2, -2),
        (-5, 2, -1),
        (0, 5, 0),
        (7, 0, 7),
        (-3, -2, -12),
        ((1 << 47) - 1, 18, 1 << 29),
    ],
)
def test_rnd(value, shift, expected):
    assert arith.rnd(value, shift) == expected
    assert arith.rnd(np.array([value]), shift)[0] == expected


def test_rnd_array_matches_integers():
    rng = np.random.default_rng(1)
    values = rng.integers(-(1 << 46), 1 << 46, 2000)
    for shift in (1, 4, 16, 18, 30, 45, 63, 70):
        expected = [arith.rnd(int(v), shift) for v in values]
        assert arith.rnd(values, shift).tolist() == expected


def test_sat16_and_wrap16():
    assert arith.sat16(40000) == 32767
    assert arith.sat16(-40000) == -32768
    assert arith.sat16(np.array([32768, -32769, 5])).tolist() == [32767, -32768, 5]
    assert arith.wrap16(0x8000) == -32768
    assert arith.wrap16(-0x8000) == -32768
    assert arith.wrap16(0xFFFF) == -1
    assert arith.wrap16(np.array([1 - 0x10000, 0x7FFF])).tolist() == [1, 32767]


def test_scale_sign_and_rounding():
    assert arith.scale(3, 0, 1 << 23, 24, 0) == 2  # 1.5 rounds away
    assert arith.scale(3, 1, 1 << 23, 24, 0) == -2
    assert arith.scale(-3, 1, 1 << 23, 24, 0) == 2
    assert arith.scale(100, 0, 3 << 22, 20, 4) == 75
    assert arith.scale(5, 0, 1 << 23, -2, 0) == 5 << 25


def test_scale_array_keeps_saturated_results():
    rng = np.random.default_rng(2)
    values = rng.integers(-(1 << 15), 1 << 15, 500)
    base = rng.integers(-(1 << 15), 1 << 15, 500)
    for sign in (0, 1):
        for k in (-30, -12, -1, 0, 7, 23, 40, 70):
            for extra in (0, 2):
                m = int(rng.integers(1 << 23, 1 << 24))
                exact = [arith.sat16(int(b) + arith.scale(int(v), sign, m, k, extra)) for v, b in zip(values, base)]
                assert arith.sat16(base + arith.scale(values, sign, m, k, extra)).tolist() == exact


# DIVIDER

def check_divider(num, den):
    sign, m, k = divide(num, den)
    if num == 0:
        assert m == 0
        return
    assert sign == int((num < 0) != (den < 0))
    n, d = abs(num), abs(den)

    def quotient(shift):
        return (n << shift) // d if shift >= 0 else n // (d << -shift)

    if m == 1 << 23 and quotient(k) < 1 << 23:
        k += 1  # rounding carried into the next binade
        assert (quotient(k + 1) + 1) // 2 == 1 << 24
    else:
        assert (quotient(k + 1) + 1) // 2 == m
    assert 1 << 23 <= quotient(k) < 1 << 24


@pytest.mark.parametrize(
    "num, den",
    [
        (0, 5),
        (0, -(1 << 47)),
        (1, 1),
        (-1, 1),
        (1, -1),
        ((1 << 47) - 1, 1),
        (-(1 << 47), 1),
        (1, (1 << 47) - 1),
        (1 << 20, 1 << 20),
        ((1 << 25) - 1, 2),  # quotient rounds up to 2^24
        ((1 << 24) - 1, 1),
        (3, 2),
        (-7, 3),
        (123456789, -987),
    ],
)
def test_divider_edges(num, den):
    check_divider(num, den)


def test_divider_random():
    rng = np.random.default_rng(3)
    for _ in range(3000):
        bits = int(rng.integers(1, 48))
        num = int(rng.integers(-(1 << bits), 1 << bits))
        den = int(rng.integers(1, 1 << int(rng.integers(1, 48)))) * int(rng.choice([-1, 1]))
        check_divider(num, den)


def test_divider_zero_divisor():
    with pytest.raises(ZeroDivisionError):
        divide(5, 0)


# TRANSFORM ENGINE STREAM ORDER

def test_sample_order_is_gray_code():
    order = dct.sample_order()
    assert sorted(order) == list(range(64))
    assert order[:8] == [0, 1, 3, 2, 7, 6, 4, 5]
    slots = [order.index(n) for n in range(64)]
    for n in range(63):
        assert bin(slots[n] ^ slots[n + 1]).count("1") == 1
    # Partners n and M-1-n of every level lie half a block apart
    for size in dct.LEVEL_SIZES:
        for block in range(0, 64, size):
            for slot in range(size // 2):
                assert order[block + slot] % size + order[block + slot + size // 2] % size == size - 1


def test_engine_takes_samples_in_gray_order():
    rng = np.random.default_rng(11)
    for shift in (0, 3):
        line = [int(v) for v in rng.integers(-32768, 32768, 64)]
        stream = [0] * 64
        for n in range(64):
            stream[n ^ (n >> 1)] = line[n]
        natural = dct.dct2(line, shift)
        assert dct.engine(stream, 0, shift) == [natural[2 * (t % 32) + t // 32] for t in range(64)]


def test_engine_gives_samples_in_gray_order():
    rng = np.random.default_rng(12)
    for shift in (0, 3):
        line = [int(v) for v in rng.integers(-2048, 2048, 64)]
        stream = [line[2 * (t % 32) + t // 32] for t in range(64)]
        natural = dct.dct3(line, shift, list(eigen.COLUMN_FINE_BY_INDEX))
        result = dct.engine(stream, 1, shift)
        assert [result[n ^ (n >> 1)] for n in range(64)] == natural


# STENCIL AND SOLVE

def test_transform_shifts():
    assert sum(model.TRANSFORM_SHIFTS) == 14
    assert eigen.OUTPUT_SHIFT == model.SHIFT_EIGEN


def test_weight_shift():
    assert [model.weight_shift(w) for w in (0, 1, 2, 16, 127, 128, 255)] == [0, 7, 6, 3, 1, 0, 0]


def test_stencil_of_constant_is_zero():
    rng = np.random.default_rng(4)
    edges = model.edge_weights(rng.integers(0, 256, (64, 64)))
    assert not model.stencil_vector(np.full((64, 64), -1234, dtype=np.int64), edges).any()
    assert not model.stencil_phase(np.full((64, 64), 0xFFF0, dtype=np.int64), edges).any()


def test_stencil_sums_to_zero():
    rng = np.random.default_rng(5)
    edges = model.edge_weights(rng.integers(0, 256, (64, 64)))
    assert model.stencil_vector(rng.integers(-32768, 32768, (64, 64)), edges).sum() == 0
    assert model.stencil_phase(rng.integers(0, 65536, (64, 64)), edges).sum() == 0


def test_stencil_matches_laplacian():
    rng = np.random.default_rng(6)
    weight = rng.integers(0, 256, (64, 64))
    vector = rng.integers(-32768, 32768, (64, 64))
    problem = float_solver.Problem(np.zeros((64, 64), dtype=np.int64), weight)
    expected = problem.matrix() @ vector.ravel() * 65536
    assert np.array_equal(model.stencil_vector(vector, model.edge_weights(weight)).ravel(), np.round(expected))


def test_half_turn_sums_to_zero():
    # every edge of the block is exactly 0x8000 at weight 255
    phase = gen_cases.half_turn_block(0x1234, 20, 24, 36, 44)
    edges = model.edge_weights(np.full((64, 64), 255))
    total = model.stencil_phase(phase, edges)
    assert total.sum() == 0
    assert total[20, 24] == -2 * 65025 * 32768  # west and north edges of the corner pixel
    assert total[20, 23] == 65025 * 32768
    assert total[35, 43] == 2 * 65025 * 32768


def test_q_fits_its_width():
    # full-scale checkerboard at full weight, the largest |S| of passes E and F
    rows, columns = np.indices((64, 64))
    p = np.where((rows + columns) % 2 == 0, 32767, -32768)
    q = arith.rnd(model.stencil_vector(p, model.edge_weights(np.full((64, 64), 255))), model.SHIFT_Q)
    limit = 1 << (model.Q_BITS - 1)
    assert -limit <= q.min() and q.max() < limit
    assert q.max() > limit // 2
    assert abs(int(np.sum(arith.rnd(p * q, model.SHIFT_PQ)))) < 1 << 47

    # at region scale 3 the same q saturates, and p.q of the saturated q still fits
    weight = np.full((64, 64), 255)
    q = stencil.stencil_out(p, weight, 0, model.weight_gain(255), stencil.PLAIN, 3)
    assert q.max() == limit - 1 and q.min() == -limit
    assert abs(int(np.sum(arith.rnd(p * q, model.SHIFT_PQ)))) < 1 << 47


@pytest.mark.parametrize(
    "p_value, q_value, expected",
    [(1, 2, 1), (-1, 2, -1), (1, -2, -1), (-1, -2, 1), (1, 6, 2), (-1, 6, -2), (3, 1, 1), (-3, 1, -1),
     (1, 1, 0), (-1, 1, 0), (0, -2, 0), (5, -3, -4), (32767, -4194304, -34358689792)],
)
def test_pq_rounds_each_product(p_value, q_value, expected):
    q_value <<= model.SHIFT_PQ - 2
    assert vector.dot_term(vector.DOT_PQ, p_value, q_value & ((1 << model.Q_BITS) - 1)) == expected


def test_pq_of_the_solver_sums_rounded_products():
    # every product of this p and q is a negative tie, where the floor would lose 2,048
    p = np.full((64, 64), -1)
    q = np.full((64, 64), 1 << (model.SHIFT_PQ - 1))
    assert int(np.sum(arith.rnd(p * q, model.SHIFT_PQ))) == -4096
    assert int(np.sum((p * q) >> model.SHIFT_PQ)) == -4096
    assert int(np.sum(arith.rnd(-p * q, model.SHIFT_PQ))) == 4096
    assert int(np.sum((-p * q) >> model.SHIFT_PQ)) == 0

    # the solver's divisor of alpha is that sum
    phase, weight = small_region(23)
    divisors = gen_cases.step_scalars(phase, weight, 1)
    edges = model.edge_weights(weight)
    scale = model.region_scale(weight)
    written = np.clip(arith.rnd(model.stencil_phase(phase, edges), model.SHIFT_R - scale), model.R_MIN, model.R_MAX)
    step = model.scale_step(scale, model.magnitude_bits(written))
    r = model.transform_read(model.store_r(written), step)
    z = model.Preconditioner().apply(r, dict.fromkeys(model.STAGES, 0))
    q = np.clip(arith.rnd(model.stencil_vector(z, edges), model.SHIFT_Q - scale - step), model.Q_MIN, model.Q_MAX)
    mask = (1 << model.Q_BITS) - 1
    assert divisors[0][1] == sum(vector.dot_term(vector.DOT_PQ, int(a), int(b) & mask) for a, b in zip(z.ravel(), q.ravel()))


def with_pixel(level, value, row=30, column=30):
    weight = np.full((64, 64), level)
    weight[row, column] = value
    return weight


def disc(radius):
    rows, columns = np.indices((64, 64))
    return (rows - 32) ** 2 + (columns - 32) ** 2 <= radius * radius


def with_pair(level, value, row=10, column=40):
    weight = with_pixel(level, 255)
    weight[row, column : column + 2] = value
    return weight


# h0 = min(limits 2 and 6 exceeded by L(wmax) + L(C) - L(M), (L(wmax) - L(mmax)) // 4), with L(255) = 63,
# L(2048) = 88 and L(w << 11) = L(w) + 88 for a region whose pair minimums are all w
@pytest.mark.parametrize(
    "name, weight, expected",
    [
        ("uniform", np.full((64, 64), 200), 0),
        ("zero", np.zeros((64, 64), dtype=np.int64), 0),
        ("weight 50, one pixel 255", with_pixel(50, 255), 2),  # L(50) = 44: level 19, guard 4
        ("weight 72, one pixel 255", with_pixel(72, 255), 2),  # L(72) = 49: level 14, guard 3
        ("weight 110, one pixel 255", with_pixel(110, 255), 2),  # L(110) = 53: level 10, guard 2
        ("weight 200, one pixel 255", with_pixel(200, 255), 0),  # L(200) = 60: level 3, guard 0
        ("weight 230, one pixel 255", with_pixel(230, 255), 0),  # L(230) = 62: level 1
        ("weight 50, one pair of 110", with_pair(50, 110), 2),  # level 19, guard (63 - 53) // 4
        ("weight 50, one pair of 150", with_pair(50, 150), 1),  # level 19, guard (63 - 57) // 4
        ("weight 50, one pair of 255", with_pair(50, 255), 0),  # level 19, guard 0
        ("disc of 255 in 0", np.where(disc(20), 255, 0), 0),
        ("disc of 255 in 40", np.where(disc(20), 255, 40), 0),
        ("disc of 255 in 40, radius 28", np.where(disc(28), 255, 40), 0),
    ],
)
def test_region_scale(name, weight, expected):
    assert model.region_scale(weight) == expected


def test_region_scale_limits():
    # log2 in eighths from the leading one and three more bits
    assert [model.log_eighths(value) for value in (1, 2, 3, 255, 256, 2047, 2048)] == [0, 8, 12, 63, 64, 87, 88]
    assert [model.log_eighths(value) for value in (50, 72, 110, 150, 200)] == [44, 49, 53, 57, 60]
    for limit, scale in zip(model.SCALE_LIMITS, range(1, 3)):
        assert limit == 8 * (scale / 2 - 1 / 4)
    assert model.REGION_SCALE_MAX == 2
    assert model.GUARD_STEP_EIGHTHS == 4

    # pairs (255, 40): level 63 + 88 - 130 = 21 and guard (63 - 42) // 4 = 5, so the limits give 2
    weight = np.full((64, 64), 40)
    weight[:, 0::2] = 255
    assert model.pair_minimums(weight) == (2048 * 40, 2048, 40)
    assert model.region_scale(weight) == 2

    # one pair of 255 brings the guard to 0
    weight[0, 1] = 255
    assert model.pair_minimums(weight)[2] == 255
    assert model.region_scale(weight) == 0


# SCALE STEPS

@pytest.mark.parametrize(
    "values, expected",
    [
        ([0], 0),
        ([1], 1),
        ([-1], 0),
        ([-2], 1),
        ([-3, 2], 2),
        ([4095], 12),
        ([-4096], 12),
        ([-4097], 13),
        ([3, -9], 4),
        ([32767], 15),
        ([-32768], 15),
        ([[5, 0], [0, -4097]], 13),
    ],
)
def test_magnitude_bits(values, expected):
    assert model.magnitude_bits(np.array(values)) == expected


def test_encode_r_rounds_to_nearest():
    # Every value near each code's edges and near the rails, and random values: the stored r is the nearest value
    # at the scale of its code, ties away from zero, and no smaller code would store another value. Above the top
    # code's largest value the mantissa saturates.
    rng = np.random.default_rng(5)
    edges = [sign * (4096 << 2 * code) + offset for code in range(8) for sign in (-1, 1) for offset in range(-40, 41)]
    values = np.concatenate([np.array(edges), np.arange(-20000, 20000),
                             rng.integers(model.R_MIN, model.R_MAX + 1, 100000), model.R_MAX - np.arange(9000),
                             model.R_MIN + np.arange(9000)])
    values = np.clip(values, model.R_MIN, model.R_MAX)
    code, mantissa = model.encode_r(values)
    assert mantissa.min() >= model.MANTISSA_MIN and mantissa.max() <= model.MANTISSA_MAX
    assert code.min() >= 0 and code.max() <= model.CODE_MAX
    stored = model.decode_r(code, mantissa)
    top = model.MANTISSA_MAX << model.CODE_STEP * model.CODE_MAX
    for value, level, kept in zip(values.tolist(), code.tolist(), stored.tolist()):
        if value > top:
            assert kept == top
            continue
        assert kept == arith.rnd(value, model.CODE_STEP * level) << model.CODE_STEP * level
        smaller = arith.rnd(value, model.CODE_STEP * (level - 1)) if level else None
        assert (level == 0 or not model.MANTISSA_MIN <= smaller <= model.MANTISSA_MAX
                or kept == smaller << model.CODE_STEP * (level - 1))
    # the cases of the plan: a carry out of the mantissa moves to the next code
    assert model.store_r(np.array([65535, 16383, -16385, 4095, -4096]))[:5].tolist() == [65536, 16384, -16384, 4095, -4096]


@pytest.mark.parametrize(
    "scale, bits, expected",
    [
        (0, 21, 0),
        (0, 18, 3),
        (0, 9, 6),  # held to SCALE_MAX
        (0, 0, 6),
        (4, 9, 2),
        (6, 12, 0),
        (6, 21, 0),
        (5, 22, -1),
        (3, 23, -2),
        (1, 23, -1),  # held to 0
        (0, 23, 0),
        (6, 23, -2),
        (6, 26, -5),
        (4, 26, -4),  # held to 0
    ],
)
def test_scale_step(scale, bits, expected):
    assert model.SCALE_TARGET == 21 and model.SCALE_MAX == 6
    assert model.scale_step(scale, bits, 0) == expected
    assert model.scale_step(scale, bits) == min(expected, 0)


@pytest.mark.parametrize(
    "scale, bits, p_bits, expected",
    [(0, 10, 10, 4), (0, 10, 14, 0), (2, 10, 15, -1), (2, 10, 16, -2), (4, 17, 12, 2), (6, 23, 0, -2)],
)
def test_scale_step_keeps_p_in_range(scale, bits, p_bits, expected):
    assert model.P_TARGET == 14
    assert model.scale_step(scale, bits, p_bits) == expected


def test_smooth_surface_steps_with_p():
    # a smooth residual is small while z carries the whole correction, so r alone would take h to 6 at once
    turns = 3 * (np.cos(np.pi * np.arange(64) / 63)[:, None] + np.cos(np.pi * np.arange(64) / 63)[None, :]) / 2
    solution = model.solve(gen_cases.quantize(turns), np.full((64, 64), 255), limit=8)
    assert solution.scales[0] == solution.scale == 0
    assert solution.scales[-1] == model.SCALE_MAX
    assert sum(solution.rails.values()) == 0


@pytest.mark.parametrize(
    "values, step, expected",
    [
        ([3, -3, 0, 4095, -4096], 0, [3, -3, 0, 4095, -4096]),
        ([3, -3, 0, 8191, -8192], 2, [12, -12, 0, 32764, -32768]),
        ([3, -3, 1, -1, 2, -2, 5, -5], -1, [2, -2, 1, -1, 1, -1, 3, -3]),  # ties away from zero
        ([6, -6, 5, -5, 7, -7, 2, -2, 1, -1], -2, [2, -2, 1, -1, 2, -2, 1, -1, 0, 0]),
        ([32767, -32768, 31, -32], -6, [512, -512, 0, -1]),
    ],
)
def test_shift_read(values, step, expected):
    assert model.shift_read(np.array(values), step).tolist() == expected


COLUMN_23 = np.full((64, 64), 68)
COLUMN_23[:, 23] = 255
RAMP = gen_cases.quantize(gen_cases.ramp(0.2, 0.15))
STEEP_RAMP = gen_cases.quantize(gen_cases.ramp(0.3, 0.15))  # takes r of pass R across COLUMN_23 past the step's aim


@pytest.mark.parametrize(
    "name, phase, weight, limit",
    [
        ("column of 255 in weight 68", RAMP, COLUMN_23, 32),
        ("weight 50, one pixel 255", RAMP, with_pixel(50, 255), 8),
        ("disc of 255 in weight 40", RAMP, np.where(disc(20), 255, 40), 8),
        ("steep ramp, random weights", gen_cases.quantize(gen_cases.ramp(0.45, 0)),
         np.random.default_rng(101).integers(64, 256, (64, 64)), 16),
    ],
)
def test_solve_scales_stay_in_range(name, phase, weight, limit):
    solution = model.solve(phase, weight, limit=limit)
    assert len(solution.scales) == solution.iterations == limit
    assert all(0 <= scale <= model.SCALE_MAX for scale in solution.scales)


def test_column_of_full_weight_keeps_r_off_its_rails():
    solution = model.solve(RAMP, COLUMN_23, limit=32)
    assert solution.scale == 2
    assert solution.rails["r"] == 0

    # r of pass R at h0 = 2, and a step down after the growth of r in the first pass F
    r = arith.rnd(model.stencil_phase(RAMP, model.edge_weights(COLUMN_23)), model.SHIFT_R - 2)
    assert model.at_rails(r, model.R_MIN, model.R_MAX) == 0
    assert solution.scales[0] == solution.scale and solution.scales[1] < solution.scales[0]


def test_full_weight_band_between_the_pairs_stays_off_the_rails_in_pass_r():
    # columns 11 and 12 lie in different input pairs, so every pair minimum is 40 and h0 is 2. The ends of the band
    # set the largest r, and at h0 = 2 they leave at least four bits of r free for the growth of pass F.
    weight = np.full((64, 64), 40)
    weight[:, 11:13] = 255
    assert model.pair_minimums(weight)[2] == 40
    assert model.region_scale(weight) == 2
    total = model.stencil_phase(RAMP, model.edge_weights(weight))
    r = arith.rnd(total, model.SHIFT_R - 2)
    assert model.at_rails(r, model.R_MIN, model.R_MAX) == 0
    assert 20 <= model.magnitude_bits(r) <= model.R_BITS - 5


def first_iteration(phase, weight):
    """r as r.r reads it, and h, after pass R and after the first pass F."""
    edges = model.edge_weights(weight)
    scale = model.region_scale(weight)
    written = np.clip(arith.rnd(model.stencil_phase(phase, edges), model.SHIFT_R - scale), model.R_MIN, model.R_MAX)
    first = (model.residual_read(written), scale)
    step = model.scale_step(scale, model.magnitude_bits(written))
    stored = model.store_r(written)
    r = model.shift_read(stored, step)
    r_transform = model.transform_read(stored, step)
    scale += step
    z = model.Preconditioner().apply(r_transform, dict.fromkeys(model.STAGES, 0))
    q = np.clip(arith.rnd(model.stencil_vector(z, edges), model.SHIFT_Q - scale), model.Q_MIN, model.Q_MAX)
    alpha = divide(int(np.sum(r_transform * z)), int(np.sum(arith.rnd(z * q, model.SHIFT_PQ))))
    written = np.clip(r - arith.scale(q, *alpha, model.SHIFT_QR), model.R_MIN, model.R_MAX)
    return first, (model.residual_read(written), scale)


def test_residual_is_reported_at_2_to_the_minus_28():
    solution = model.solve(STEEP_RAMP, COLUMN_23, limit=2)
    (r0, h0), (r1, h1) = first_iteration(STEEP_RAMP, COLUMN_23)
    assert solution.scale == h0 == 2
    assert solution.scales[0] == h1 < h0

    # r.r rounded by 2 h, so that every scale reports at 2^-28
    assert solution.history[0] == arith.rnd(int(np.sum(r0 * r0)), 2 * h0)
    assert solution.history[1] == arith.rnd(int(np.sum(r1 * r1)), 2 * h1)
    assert solution.history[1] != arith.rnd(int(np.sum(r1 * r1)), 2 * h0)
    assert solution.residual == solution.history[-1]


def test_stop_test_at_a_fine_scale():
    weight = with_pixel(50, 255)
    solution = model.solve(RAMP, weight, limit=2)
    assert solution.scales[0] == solution.scale == 2
    assert solution.scales[1] == 5

    # the stop test compares the reported residual with T << 12
    threshold = (solution.history[2] + (1 << model.THRESHOLD_SHIFT) - 1) >> model.THRESHOLD_SHIFT
    stopped = model.solve(RAMP, weight, limit=4, threshold=threshold)
    assert stopped.converged and stopped.iterations == 2
    assert model.solve(RAMP, weight, limit=4, threshold=threshold - 1).iterations > 2


def test_eigen_fine_bits_keep_the_scaling_shift():
    # the right shift 32 - zeros - fine less the reciprocal's 20 fraction bits is 0 or more but at (0, 1) and (1, 0)
    for k in range(64):
        for l in range(64):
            if k == 0 and l == 0:
                continue
            fine = eigen.fine_bits(k, l)
            assert fine <= eigen.FINE_BY_INDEX[max(k, l)] <= dct.FINE_MAX
            assert eigen.COLUMN_FINE_BY_INDEX[max(k, l)] <= min(fine, dct.OUT_FINE_MAX)
            _, zeros = eigen.reciprocal(eigen.eigenvalue(k, l))
            assert 12 - zeros - fine >= 0
    assert eigen.fine_bits(0, 1) == eigen.fine_bits(1, 0) == 0 < eigen.fine_bits(1, 1)


@pytest.mark.parametrize("c, k, l", [(-4096, 3, 14), (4096, 3, 14), (-8192, 8, 9), (8192, 9, 8), (-16384, 0, 21)])
def test_eigen_rounds_exact_ties_away_from_zero(c, k, l):
    recip, zeros = eigen.reciprocal(eigen.eigenvalue(k, l))
    shift = eigen.RESULT_SHIFT - zeros - eigen.fine_bits(k, l)
    product = c * recip
    assert abs(product) % (1 << shift) == 1 << (shift - 1)  # an exact tie
    expected = (abs(product) >> shift) + 1
    assert eigen.eigen_scale(c, k, l) == (expected if c > 0 else -expected)


def test_dct3_fine_bits_are_exact():
    # a coefficient c << f that carries f fine bits enters as c does
    rng = np.random.default_rng(31)
    line = [int(v) for v in rng.integers(-1024, 1024, 64)]
    for fine in range(dct.FINE_MAX + 1):
        assert dct.dct3([v << fine for v in line], 0, [fine] * 64) == dct.dct3(line, 0)
    mixed = [int(v) for v in rng.integers(0, dct.FINE_MAX + 1, 64)]
    assert dct.dct3([v << f for v, f in zip(line, mixed)], 0, mixed) == dct.dct3(line, 0)


def test_weight_gain_table_is_current():
    assert subprocess.run([sys.executable, str(ROOT / "model" / "gen_weight_gain.py"), "--check"]).returncode == 0


def test_unit_models_match_solver():
    rng = np.random.default_rng(9)
    weight = rng.integers(0, 101, (64, 64))
    shift = model.weight_shift(weight.max())
    gain = model.weight_gain(weight.max())
    edges = model.edge_weights(weight)
    assert stencil.OUT_BITS == model.Q_BITS

    p = rng.integers(-32768, 32768, (64, 64))
    q = arith.rnd(model.stencil_vector(p, edges), model.SHIFT_Q)
    assert np.array_equal(stencil.stencil_out(p, weight, shift, gain, stencil.PLAIN), q)
    phase = rng.integers(0, 65536, (64, 64))
    r = np.clip(arith.rnd(model.stencil_phase(phase, edges), model.SHIFT_R), model.R_MIN, model.R_MAX)
    assert np.array_equal(stencil.stencil_out(phase, weight, shift, gain, stencil.PHASE), r)

    alpha = divide(int(rng.integers(1, 1 << 40)), int(rng.integers(1, 1 << 44)))
    code, mantissa = model.encode_r(r)
    words = (code << model.MANTISSA_BITS | (mantissa & ((1 << model.MANTISSA_BITS) - 1))).ravel()
    stored = model.decode_r(code, mantissa).ravel()
    for index, (x_value, p_value, q_value) in enumerate(zip(p.ravel()[:200], p.ravel()[200:400], q.ravel()[:200])):
        step = index % 13 - 6
        r_value = int(model.shift_read(stored[index], step))
        x_new = arith.sat16(int(x_value) + arith.scale(int(p_value), *alpha, model.SHIFT_X))
        r_new = min(model.R_MAX, max(model.R_MIN, r_value - arith.scale(int(q_value), *alpha, model.SHIFT_QR)))
        assert vector.update_x(int(x_value), int(p_value), alpha) == x_new
        assert vector.update_r(int(words[index]), step, int(q_value), alpha) == r_new


def test_zero_weights_end_at_once():
    rng = np.random.default_rng(7)
    solution = model.solve(rng.integers(0, 65536, (64, 64)), np.zeros((64, 64)), limit=5)
    assert solution.zero_divisor and solution.iterations == 0 and solution.residual == 0
    assert not solution.x.any()


def test_converged_after_first_iteration():
    turns = gen_cases.bump(2, 30, 30, 8)
    solution = model.solve(gen_cases.quantize(turns), np.full((64, 64), 200), limit=5, threshold=1 << 31)
    assert solution.converged and solution.iterations == 1


def test_fixed_point_close_to_least_squares():
    turns = gen_cases.bump(3, 28, 34, 10) + gen_cases.ramp(0.05, -0.03)
    phase = gen_cases.quantize(turns)
    weight = np.full((64, 64), 255)
    solution = model.solve(phase, weight, limit=4)
    reference = float_solver.pcg(float_solver.Problem(phase, weight), 4).x
    error = solution.x / 1024 - reference
    error -= error.mean()
    assert np.sqrt(np.mean(error**2)) < 0.01
    assert solution.history[-1] < solution.history[0] / 10


def test_float_preconditioner_inverts_laplacian():
    rng = np.random.default_rng(8)
    vector = rng.standard_normal((64, 64))
    vector -= vector.mean()
    problem = float_solver.Problem(np.zeros((64, 64), dtype=np.int64), np.full((64, 64), 255))
    laplacian = problem.apply(vector) * 65536 / 65025
    assert np.allclose(float_solver.poisson(laplacian), vector)


# PACKETS

def small_region(seed, weight=200):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 65536, (64, 64)) & 0x0FFF, np.full((64, 64), weight)


def run(beats):
    return model.Unwrapper().run(beats)


def flags_of(region):
    return region.status & FLAGS


def test_reset_configuration():
    phase, _ = small_region(10)
    outputs, regions = run(region_packet(phase, np.zeros((64, 64))))
    assert (regions[0].limit, regions[0].threshold) == (32, 0)
    assert len(outputs) == 1025 and outputs[-1][0] == 1
    assert all(last == 0 for last, _ in outputs[:-1])


def test_output_packing():
    x = np.arange(4096, dtype=np.int64).reshape(64, 64) - 2048
    beats = model.output_beats(x)
    assert beats[0] == (0, 0xF803_F802_F801_F800)
    assert beats[-1][1] & 0xFFFF == 2044


def test_pixel_packing_round_trip():
    phase, weight = small_region(11)
    weight = np.random.default_rng(12).integers(0, 256, (64, 64))
    data = pixel_beats(phase, weight)
    assert data[0] == int(phase[0, 0]) | int(weight[0, 0]) << 16 | int(phase[0, 1]) << 24 | int(weight[0, 1]) << 40
    unpacked_phase, unpacked_weight = model.unpack_pixels(data)
    assert np.array_equal(unpacked_phase, phase) and np.array_equal(unpacked_weight, weight)


def test_unknown_type_with_and_without_last():
    phase, weight = small_region(13)
    beats = [(1, config_beat(1, 0)), (1, 0xF << 44), (0, 0x3 << 44), (0, region_header()), (1, 0)]
    beats += region_packet(phase, weight)
    _, regions = run(beats)
    assert len(regions) == 1
    assert flags_of(regions[0]) == FLAG_UNKNOWN_TYPE


def test_rejected_configuration_keeps_values():
    phase, weight = small_region(14)
    beats = [(1, config_beat(2, 5)), (1, config_beat(0, 99)), (1, config_beat(33, 99)), (1, config_beat(63, 99))]
    beats += region_packet(phase, weight) + region_packet(phase, weight)
    _, regions = run(beats)
    assert (regions[0].limit, regions[0].threshold) == (2, 5)
    assert flags_of(regions[0]) & ~FLAG_CONVERGED == FLAG_REJECTED_CONFIG
    assert flags_of(regions[1]) & ~FLAG_CONVERGED == 0


def test_long_configuration_is_applied():
    phase, weight = small_region(15)
    beats = [(0, config_beat(1, 7)), (0, region_header()), (0, 0x5), (1, 0x6)]
    beats += region_packet(phase, weight)
    _, regions = run(beats)
    assert len(regions) == 1
    assert (regions[0].limit, regions[0].threshold) == (1, 7)
    assert flags_of(regions[0]) & ~FLAG_CONVERGED == FLAG_LONG_CONFIG
    assert regions[0].solution.iterations == 1


def test_short_region_then_header_at_once():
    phase, weight = small_region(16)
    data = pixel_beats(phase, weight)
    beats = [(1, config_beat(1, 0)), (0, region_header())]
    beats += [(int(index == 100), value) for index, value in enumerate(data[:101])]
    beats += region_packet(phase, weight)
    _, regions = run(beats)
    assert len(regions) == 2
    assert flags_of(regions[0]) & FLAG_SHORT
    assert flags_of(regions[1]) & ~FLAG_CONVERGED == 0

    # pixels after beat 100 are phase 0 and weight 0
    filled_phase, filled_weight = model.unpack_pixels(data[:101])
    reference = model.solve(filled_phase, filled_weight, limit=1)
    assert np.array_equal(regions[0].solution.x, reference.x)
    assert not filled_weight.ravel()[202:].any()


def test_last_on_region_header():
    _, regions = run([(1, region_header())])
    assert flags_of(regions[0]) == FLAG_SHORT | FLAG_ZERO_DIVISOR
    assert regions[0].solution.iterations == 0


def test_long_region_discards_to_last():
    phase, weight = small_region(17)
    data = pixel_beats(phase, weight)
    beats = [(1, config_beat(1, 0)), (0, region_header())] + [(0, value) for value in data]
    beats += [(0, config_beat(5, 0)), (0, region_header()), (1, 0x1)]
    beats += region_packet(phase, weight)
    _, regions = run(beats)
    assert len(regions) == 2
    assert flags_of(regions[0]) & ~FLAG_CONVERGED == FLAG_LONG
    assert regions[1].limit == 1 and flags_of(regions[1]) & ~FLAG_CONVERGED == 0


def test_unfinished_packet_gives_no_output():
    phase, weight = small_region(18)
    outputs, regions = run(region_packet(phase, weight)[:-1])
    assert outputs == [] and regions == []


def test_status_word_fields():
    phase, weight = small_region(19)
    _, regions = run([(1, config_beat(3, 0))] + region_packet(phase, weight))
    solution = regions[0].solution
    status = regions[0].status
    assert status & ((1 << 48) - 1) == solution.residual == solution.history[-1]
    assert status >> 48 & 0x3F == 3
    assert status >> 61 == 0


# REGION NUMBER

def header_only_regions(count):
    return [(1, region_header())] * count


def region_numbers(regions):
    return [region.status >> model.REGION_LSB for region in regions]


def test_region_number_counts_status_beats_modulo_8():
    _, regions = run(header_only_regions(10))
    assert region_numbers(regions) == [0, 1, 2, 3, 4, 5, 6, 7, 0, 1]
    assert [region.number for region in regions] == region_numbers(regions)


def test_region_number_leaves_the_other_bits():
    phase, weight = small_region(20)
    outputs, regions = run([(1, config_beat(1, 0))] + region_packet(phase, weight) + region_packet(phase, weight))
    assert regions[1].status == regions[0].status | 1 << model.REGION_LSB
    assert outputs[:1024] == outputs[1025:2049]


def test_reset_returns_the_region_number_to_zero():
    unwrapper = model.Unwrapper()
    _, first = unwrapper.run([(1, config_beat(4, 9))] + header_only_regions(3))
    _, back_to_back = unwrapper.run(header_only_regions(1))
    unwrapper.reset()
    _, after_reset = unwrapper.run(header_only_regions(2))
    assert region_numbers(first + back_to_back + after_reset) == [0, 1, 2, 3, 0, 1]
    assert (after_reset[0].limit, after_reset[0].threshold) == (32, 0)


# CASES

CASE_NAMES = [
    "workload",
    "limit1",
    "limit32",
    "early_stop",
    "malformed",
    "zero_weights",
    "saturate",
    "half_turn",
    "low_weights",
    "reset_a",
    "reset_b",
    "negative_step",
]


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_matches_model(name):
    beats = model.read_beats(CASES / name / "in.txt")
    expected = model.read_beats(CASES / name / "out.txt")
    outputs, _ = run(beats)
    assert outputs == expected


def test_cases_present():
    for folder in (CASES, COMMITTED_CASES):
        assert sorted(path.parent.name for path in folder.glob("*/out.txt")) == sorted(CASE_NAMES)


def departures_from_committed(committed, written):
    """Where a written case differs from its committed copy."""
    found = []
    if (written / "in.txt").read_bytes() != (committed / "in.txt").read_bytes():
        found.append("in.txt differs")
    committed_beats = model.read_beats(committed / "out.txt")
    written_beats = model.read_beats(written / "out.txt")
    if len(written_beats) != len(committed_beats):
        found.append(f"{len(written_beats)} output beats, {len(committed_beats)} committed")
    status_beats = 0
    for index, ((committed_last, committed_data), (last, data)) in enumerate(zip(committed_beats, written_beats)):
        if last != committed_last:
            found.append(f"beat {index}: out_last {last}, {committed_last} committed")
        elif data != committed_data:
            beat = f"status beat {status_beats}:" if last else f"beat {index}: pixel beat"
            found.append(f"{beat} {data:016x}, {committed_data:016x} committed")
        status_beats += last
    return found


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_keeps_committed_beats(name):
    assert departures_from_committed(COMMITTED_CASES / name, CASES / name) == []


def test_committed_comparison_finds_each_departure(tmp_path):
    committed = COMMITTED_CASES / "workload"
    beats = model.read_beats(committed / "out.txt")
    status = [index for index, (last, _) in enumerate(beats) if last]
    assert len(status) == 2

    # one bit of a pixel beat, of the first residual and of the second region number
    changes = {5: 1 << 20, status[0]: 1 << 3, status[1]: 1 << model.REGION_LSB}
    written = list(beats)
    for index, bit in changes.items():
        written[index] = (written[index][0], written[index][1] ^ bit)
    (tmp_path / "out.txt").write_text("".join(model.format_output(beat) + "\n" for beat in written))
    (tmp_path / "in.txt").write_text((committed / "in.txt").read_text() + "0 000000000000\n")
    assert departures_from_committed(committed, tmp_path) == [
        "in.txt differs",
        f"beat 5: pixel beat {written[5][1]:016x}, {beats[5][1]:016x} committed",
        f"status beat 0: {written[status[0]][1]:016x}, {beats[status[0]][1]:016x} committed",
        f"status beat 1: {written[status[1]][1]:016x}, {beats[status[1]][1]:016x} committed",
    ]


# EXTRA RUNS

def test_extra_cases_are_generated():
    runs = gen_extra_cases.all_runs()
    for run_name, case in runs:
        folder = EXTRA_CASES / run_name / case.name
        assert model.read_beats(folder / "in.txt") == case.beats
        assert model.read_beats(folder / "out.txt") == case.outputs
    assert sorted(path.parent.parent.name for path in EXTRA_CASES.glob("*/*/out.txt")) == sorted(name for name, _ in runs)


def test_transform_bound_rejects_a_row_below_half_the_range():
    with pytest.raises(SystemExit, match="not above half of 24 bits"):
        gen_extra_cases.case_transform_bound(step=0x2000)
