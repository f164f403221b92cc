"""Bit-exact model of the 64-point transform engine (unwrap_dct).

The engine computes the unnormalized DCT-II and DCT-III by Lee's factorization.
Internal values are integers with FRACTION_BITS[mode] fraction bits. Every
product is rounded back to that format, every sum is exact, and the result
leaves as sat16(rnd(value, FRACTION_BITS[mode] + shift)).

Run as a script it prints the error against the exact transform.
"""

import math
import sys
from functools import lru_cache

from arith import rnd, sat16

SIZE = 64
LEVELS = 6  # log2(SIZE)

# FORMATS
# Both modes use 29-bit internal values. The DCT-II needs 23 integer bits and
# the DCT-III only 22, so the DCT-III keeps one more fraction bit, which it
# needs because its largest secants act on values that are already rounded.
FRACTION_BITS = (6, 7)  # by mode
DATA_BITS = 29
COEFFICIENT_BITS = 23  # unsigned width of every secant coefficient
SHIFT_MAX = 7

# Level sizes, outermost first
LEVEL_SIZES = tuple(SIZE >> level for level in range(LEVELS))

# Stream order of the coefficients: DCT-II output and DCT-III input. With
# NATURAL_ORDER false, time slot t carries coefficient 2 (t mod 32) + t // 32.
NATURAL_ORDER = True


def secant(size, n):
    return 1.0 / (2.0 * math.cos(math.pi * (2 * n + 1) / (2 * size)))


def coefficient_shift(size):
    """Fraction bits of the coefficients of one level.

    The integer part must hold the largest secant of the level and also 1.0,
    which the multiplier applies to the even half of every block.
    """
    largest = max(secant(size, size // 2 - 1), 1.0)
    integer_bits = math.floor(math.log2(largest)) + 1
    return COEFFICIENT_BITS - integer_bits


@lru_cache(maxsize=None)
def coefficient_table(size):
    """Multiplier coefficients of one level in stream order.

    Slot i < size/2 is the pass-through 1.0, slot size/2 + n the secant of n.
    """
    shift = coefficient_shift(size)
    half = size // 2
    table = [1 << shift] * half
    table += [int(round(secant(size, n) * (1 << shift))) for n in range(half)]
    for value in table:
        assert 0 < value < 1 << COEFFICIENT_BITS
    return tuple(table)


def fits(value):
    """Check that an internal value fits the datapath without saturation."""
    assert -(1 << (DATA_BITS - 1)) <= value < 1 << (DATA_BITS - 1), value
    return value


def multiply(value, size, n):
    """Secant product of one level, rounded back to the internal format."""
    shift = coefficient_shift(size)
    return fits(rnd(value * coefficient_table(size)[size // 2 + n], shift))


# TRANSFORMS ON THE INTERNAL FORMAT

def dct2_internal(values):
    """Unnormalized DCT-II of a list of internal values, natural order."""
    size = len(values)
    if size == 1:
        return [values[0]]
    half = size // 2
    sums = [fits(values[n] + values[size - 1 - n]) for n in range(half)]
    products = [multiply(fits(values[n] - values[size - 1 - n]), size, n) for n in range(half)]
    even = dct2_internal(sums)
    odd = dct2_internal(products) + [0]
    result = [0] * size
    for k in range(half):
        result[2 * k] = even[k]
        result[2 * k + 1] = fits(odd[k] + odd[k + 1])
    return result


def dct3_internal(values):
    """Unnormalized DCT-III with full weight on values[0], natural order."""
    size = len(values)
    if size == 1:
        return [values[0]]
    half = size // 2
    even = [values[2 * k] for k in range(half)]
    odd = [fits(values[2 * k + 1] + (values[2 * k - 1] if k > 0 else 0)) for k in range(half)]
    even = dct3_internal(even)
    odd = dct3_internal(odd)
    result = [0] * size
    for n in range(half):
        product = multiply(odd[n], size, n)
        result[n] = fits(even[n] + product)
        result[size - 1 - n] = fits(even[n] - product)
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


def dct3(coefficients, shift=0):
    """DCT-III of one line of coefficients in natural order."""
    check_line(coefficients, shift)
    fraction = FRACTION_BITS[1]
    internal = [int(value) << fraction for value in coefficients]
    internal[0] >>= 1  # X[0]/2 is exact with at least one fraction bit
    return output(dct3_internal(internal), fraction + shift)


def coef_order():
    """Coefficient index carried by each time slot of a line."""
    if NATURAL_ORDER:
        return list(range(SIZE))
    return [2 * (slot % (SIZE // 2)) + slot // (SIZE // 2) for slot in range(SIZE)]


def engine(line, mode, shift):
    """One line through unwrap_dct, in stream order on both sides.

    Mode 0 takes samples in natural order and gives coefficients in
    coef_order(). Mode 1 takes coefficients in coef_order() and gives samples
    in natural order.
    """
    order = coef_order()
    if mode == 0:
        natural = dct2(line, shift)
        return [natural[k] for k in order]
    natural = [0] * SIZE
    for slot, k in enumerate(order):
        natural[k] = line[slot]
    return dct3(natural, shift)


# ERROR AGAINST THE EXACT TRANSFORM

def cosine_matrix():
    import numpy as np

    n = np.arange(SIZE)
    return np.cos(np.pi * np.outer(n, 2 * n + 1) / (2 * SIZE))


def full_scale_lines(mode, count, seed):
    """Random lines whose exact transform spans the 16-bit range.

    Mode 0 gets samples formed as the DCT-III of random 16-bit coefficients
    over 32, mode 1 coefficients formed as the DCT-II of random samples over 32.
    """
    import numpy as np

    generator = np.random.default_rng(seed)
    matrix = cosine_matrix()
    weight = np.ones(SIZE)
    weight[0] = 0.5
    lines = []
    for _ in range(count):
        target = generator.integers(-32767, 32768, SIZE)
        if mode == 0:
            line = matrix.T @ (weight * target) / 32
        else:
            line = matrix @ target / 32
        lines.append(np.clip(np.round(line), -32768, 32767).astype(int))
    return lines


def exact(line, mode):
    import numpy as np

    matrix = cosine_matrix()
    if mode == 0:
        return matrix @ np.asarray(line, dtype=float)
    weighted = np.asarray(line, dtype=float).copy()
    weighted[0] /= 2
    return matrix.T @ weighted


def measure(mode, count=400, seed=1):
    """Largest and RMS error at shift 0 over outputs whose exact value fits 16 bits."""
    import numpy as np

    transform = dct2 if mode == 0 else dct3
    errors = []
    for line in full_scale_lines(mode, count, seed):
        reference = np.round(exact(line, mode))
        result = np.array(transform(list(line), 0))
        fits = np.abs(reference) <= 32767
        errors.extend((result - reference)[fits])
    errors = np.array(errors, dtype=float)
    return float(np.abs(errors).max()), float(np.sqrt(np.mean(errors**2))), len(errors)


if __name__ == "__main__":
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 400
    for mode, name in ((0, "DCT-II"), (1, "DCT-III")):
        largest, rms, outputs = measure(mode, count)
        print(f"{name}: max error {largest:.0f} LSB, RMS {rms:.3f} LSB over {outputs} outputs")
