"""Bit-exact model of the 64-point transform engine (unwrap_dct).

The engine computes the unnormalized DCT-II and DCT-III by Lee's factorization.
Internal values are DATA_BITS-bit integers with FRACTION_BITS[mode] fraction
bits. Every sum, difference and product is saturated to DATA_BITS, every
product is rounded back to the internal format, and the result leaves as
sat16(rnd(value, FRACTION_BITS[mode] + shift)).

Run as a script it prints the error against the exact transform.
"""

import math
import sys
from functools import lru_cache

from arith import rnd, sat16
from eigen import COLUMN_FINE_BY_INDEX, fine_bits

SIZE = 64
LEVELS = 6  # log2(SIZE)

# FORMATS
# The DCT-III keeps more fraction bits than the DCT-II because its largest
# secants act on values that are already rounded and amplify their error.
DATA_BITS = 24
FRACTION_BITS = (1, 7)  # by mode
SHIFT_MAX = 7
FINE_MAX = 5  # fraction bits a DCT-III coefficient may carry in
OUT_FINE_MAX = 4  # fraction bits a DCT-III result may keep

DATA_MIN = -(1 << (DATA_BITS - 1))
DATA_MAX = (1 << (DATA_BITS - 1)) - 1

# Level sizes, outermost first
LEVEL_SIZES = tuple(SIZE >> level for level in range(LEVELS))

# Secant mantissa bits by level size, leading one included. The DCT-III sets
# these widths, and its levels 64 and 32 act last, so that no later secant
# amplifies their coefficient errors and they need fewer bits.
MANTISSA_BITS = {64: 14, 32: 15, 16: 16, 8: 16, 4: 16, 2: 16}


def secant(size, n):
    return 1.0 / (2.0 * math.cos(math.pi * (2 * n + 1) / (2 * size)))


@lru_cache(maxsize=None)
def coefficient(size, n):
    """Secant n of one level as (mantissa, shift), worth mantissa / 2^shift.

    The mantissa has MANTISSA_BITS[size] bits with the top one set, so every
    secant of a level keeps the same relative precision whatever its size.
    """
    bits = MANTISSA_BITS[size]
    value = secant(size, n)
    shift = bits - 1 - math.floor(math.log2(value))
    mantissa = int(round(value * (1 << shift)))
    if mantissa == 1 << bits:
        mantissa >>= 1
        shift -= 1
    assert 1 << (bits - 1) <= mantissa < 1 << bits
    return mantissa, shift


def pass_through(size):
    """The coefficient 1.0, which the multipliers apply to the even half of every block."""
    bits = MANTISSA_BITS[size]
    return 1 << (bits - 1), bits - 1


def saturate(value):
    return max(DATA_MIN, min(DATA_MAX, value))


def multiply(value, size, n):
    """Secant product of one level, rounded back to the internal format."""
    mantissa, shift = coefficient(size, n)
    return saturate(rnd(value * mantissa, shift))


# TRANSFORMS ON THE INTERNAL FORMAT

def dct2_internal(values):
    """Unnormalized DCT-II of a list of internal values, natural order."""
    size = len(values)
    if size == 1:
        return [values[0]]
    half = size // 2
    sums = [saturate(values[n] + values[size - 1 - n]) for n in range(half)]
    products = [multiply(saturate(values[n] - values[size - 1 - n]), size, n) for n in range(half)]
    even = dct2_internal(sums)
    odd = dct2_internal(products) + [0]
    result = [0] * size
    for k in range(half):
        result[2 * k] = even[k]
        result[2 * k + 1] = saturate(odd[k] + odd[k + 1])
    return result


def dct3_internal(values):
    """Unnormalized DCT-III with full weight on values[0], natural order."""
    size = len(values)
    if size == 1:
        return [values[0]]
    half = size // 2
    even = [values[2 * k] for k in range(half)]
    odd = [saturate(values[2 * k + 1] + (values[2 * k - 1] if k > 0 else 0)) for k in range(half)]
    even = dct3_internal(even)
    odd = dct3_internal(odd)
    result = [0] * size
    for n in range(half):
        product = multiply(odd[n], size, n)
        result[n] = saturate(even[n] + product)
        result[size - 1 - n] = saturate(even[n] - product)
    return result


# ENGINE INTERFACE

def check_line(values, shift):
    if len(values) != SIZE:
        raise ValueError("a line has 64 samples")
    if not 0 <= shift <= SHIFT_MAX:
        raise ValueError("shift outside 0..7")
    for value in values:
        if not -32768 <= int(value) <= 32767:
            raise ValueError("sample outside 16 bits")


def output(values, shift):
    return [sat16(rnd(value, shift)) for value in values]


def dct2(samples, shift=0):
    """DCT-II of one line, coefficients in natural order."""
    check_line(samples, shift)
    fraction = FRACTION_BITS[0]
    internal = dct2_internal([int(value) << fraction for value in samples])
    return output(internal, fraction + shift)


def dct3(coefficients, shift=0, fine=None, out_fine=0):
    """DCT-III of one line of coefficients in natural order.

    fine gives, for each coefficient, the fraction bits it carries in. It enters
    shifted by that many bits less, which is exact for up to 5. The result keeps
    out_fine fraction bits.
    """
    check_line(coefficients, shift)
    if fine is None:
        fine = [0] * SIZE
    if not all(0 <= bits <= FINE_MAX for bits in fine):
        raise ValueError("fine bits outside 0..5")
    if not 0 <= out_fine <= OUT_FINE_MAX:
        raise ValueError("result fine bits outside 0..4")
    fraction = FRACTION_BITS[1]
    internal = [int(value) << (fraction - bits) for value, bits in zip(coefficients, fine)]
    internal[0] >>= 1  # X[0]/2 is exact with at least one fraction bit
    return output(dct3_internal(internal), fraction + shift - out_fine)


def sample_order():
    """Sample index carried by each time slot of a line in the engine.

    The engine takes the DCT-II samples, and gives the DCT-III ones, in
    Gray-code order: sample n is in slot n XOR (n // 2). Samples n and
    M-1-n are then M/2 slots apart in every block of every level M.
    """
    order = [0] * SIZE
    for sample in range(SIZE):
        order[sample ^ (sample >> 1)] = sample
    return order


def coef_order():
    """Coefficient index carried by each time slot of a line in the engine.

    The engine gives the DCT-II coefficients, and takes the DCT-III ones, with
    the even coefficients first: slot t carries coefficient 2 (t mod 32) + t // 32.
    """
    half = SIZE // 2
    return [2 * (slot % half) + slot // half for slot in range(SIZE)]


def engine(line, mode, shift, column=None):
    """One line through unwrap_dct, in stream order on both sides.

    Mode 0 takes samples in sample_order() and gives coefficients in
    coef_order(). Mode 1 takes coefficients in coef_order() and gives samples
    in sample_order(). A DCT-III of pass C gives column, its line's index l:
    coefficient k then carries fine_bits(k, l) fine bits and the result
    keeps COLUMN_FINE_BY_INDEX[l]. Without it (pass D) coefficient k carries
    COLUMN_FINE_BY_INDEX[k].
    """
    samples = sample_order()
    coefficients = coef_order()
    natural = [0] * SIZE
    if mode == 0:
        for slot, n in enumerate(samples):
            natural[n] = line[slot]
        result = dct2(natural, shift)
        return [result[k] for k in coefficients]
    for slot, k in enumerate(coefficients):
        natural[k] = line[slot]
    if column is None:
        result = dct3(natural, shift, list(COLUMN_FINE_BY_INDEX))
    else:
        fine = [fine_bits(k, column) for k in range(SIZE)]
        result = dct3(natural, shift, fine, COLUMN_FINE_BY_INDEX[column])
    return [result[n] for n in samples]


# ERROR AGAINST THE EXACT TRANSFORM

PASS_SHIFTS = (4, 0)  # by mode, as the preconditioner uses them


def cosine_matrix():
    import numpy as np

    n = np.arange(SIZE)
    return np.cos(np.pi * np.outer(n, 2 * n + 1) / (2 * SIZE))


def exact(line, mode):
    import numpy as np

    matrix = cosine_matrix()
    if mode == 0:
        return matrix @ np.asarray(line, dtype=float)
    weighted = np.asarray(line, dtype=float).copy()
    weighted[0] /= 2
    return matrix.T @ weighted


def result_lines(mode, count, seed, shift, amplitude):
    """Random lines whose exact result at shift is uniform within +-amplitude.

    Each line is the inverse transform of a random result, rounded to integers.
    """
    import numpy as np

    generator = np.random.default_rng(seed)
    matrix = cosine_matrix()
    weight = np.ones(SIZE)
    weight[0] = 0.5
    lines = []
    for _ in range(count):
        target = generator.integers(-amplitude, amplitude + 1, SIZE) * float(1 << shift)
        if mode == 0:
            line = matrix.T @ (weight * target) / 32
        else:
            line = matrix @ target / 32
        lines.append(np.clip(np.round(line), -32768, 32767).astype(int))
    return lines


def measure(mode, count=400, seed=1, amplitude=4096):
    """Error at the pass shift, over outputs whose exact value fits 16 bits.

    Gives the largest error, the RMS error, the number of outputs and the
    number of outputs more than 2 LSB off.
    """
    import numpy as np

    transform = dct2 if mode == 0 else dct3
    shift = PASS_SHIFTS[mode]
    errors = []
    for line in result_lines(mode, count, seed, shift, amplitude):
        reference = np.round(exact(line, mode) / (1 << shift))
        result = np.array(transform(list(line), shift))
        fits = np.abs(reference) <= 32767
        errors.extend((result - reference)[fits])
    errors = np.abs(np.array(errors, dtype=float))
    return float(errors.max()), float(np.sqrt(np.mean(errors**2))), len(errors), int(np.sum(errors > 2))


if __name__ == "__main__":
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 400
    for mode, name in ((0, "DCT-II"), (1, "DCT-III")):
        largest, rms, outputs, above = measure(mode, count)
        print(f"{name} at shift {PASS_SHIFTS[mode]}: max error {largest:.0f} LSB ({above} outputs above 2 LSB), "
              f"RMS {rms:.3f} LSB over {outputs} outputs")
