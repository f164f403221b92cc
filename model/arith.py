import numpy as np

INT16_MIN = -(1 << 15)
INT16_MAX = (1 << 15) - 1

# Largest left shift applied to an int64 array in scale(). Every nonzero
# product of a pixel and a mantissa is at least 2^23, so after this many bits
# it is far outside 16 bits and every saturated sum it feeds is unchanged.
ARRAY_LEFT_SHIFT_MAX = 8


def rnd(value, shift):
    """value / 2^shift rounded to nearest, ties away from zero.

    A shift of 0 or less multiplies by 2^-shift. Works on Python integers and
    on numpy int64 arrays.
    """
    if type(value) is int:
        if shift <= 0:
            return value << -shift
        magnitude = (abs(value) + (1 << (shift - 1))) >> shift
        return -magnitude if value < 0 else magnitude

    if isinstance(value, np.ndarray):
        value = value.astype(np.int64)
        if shift <= 0:
            return value << -shift
        magnitude = np.abs(value)
        if shift > 62:
            if magnitude.size and magnitude.max() >= 1 << 61:
                raise OverflowError("rnd input too large for int64")
            return np.zeros_like(value)
        magnitude = (magnitude + (1 << (shift - 1))) >> shift
        return np.where(value < 0, -magnitude, magnitude)

    value = int(value)
    if shift <= 0:
        return value << -shift
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def sat16(value):
    if isinstance(value, np.ndarray):
        return np.clip(value, INT16_MIN, INT16_MAX).astype(np.int64)
    return max(INT16_MIN, min(INT16_MAX, int(value)))


def wrap16(value):
    """Two's-complement value of the low 16 bits."""
    if isinstance(value, np.ndarray):
        return ((value.astype(np.int64) + (1 << 15)) & 0xFFFF) - (1 << 15)
    return ((int(value) + (1 << 15)) & 0xFFFF) - (1 << 15)


def scale(value, sign, m, k, extra):
    """rnd(+-value * m, k + extra) for a divider result (sign, m, k).

    sign is the divider's sign bit: 1 for a negative scalar.
    """
    shift = k + extra
    if isinstance(value, np.ndarray):
        product = value.astype(np.int64) * m
        if sign:
            product = -product
        if shift < 0:
            return product << min(-shift, ARRAY_LEFT_SHIFT_MAX)
        return rnd(product, shift)

    product = int(value) * m
    if sign:
        product = -product
    return rnd(product, shift)
