import math
from functools import lru_cache

from arith import rnd, sat16

SIZE = 64
COS_FRACTION = 20    # table LSB is 2^-20
LAMBDA_WIDTH = 24
SEED_INDEX_BITS = 6
SEED_FRACTION = 12   # seed y0 in (1, 2], LSB 2^-12
ERROR_FRACTION = 22  # Newton correction e = 1 - m*y0, LSB 2^-22
RECIP_FRACTION = 20  # reciprocal y1, LSB 2^-20
OUTPUT_SHIFT = 8

# NEWTON BIAS
# One Newton step from a 6-bit seed leaves y1 low by up to e0^2 = 5.7e-5 on the
# worst seed interval. A bias of 120 x 2^-22 (about 2.86e-5) is added to
# (2 - m y0) to centre that error, which brings it below 2^-15.
NEWTON_BIAS = 120

PRODUCT_SHIFT = LAMBDA_WIDTH + SEED_FRACTION - ERROR_FRACTION    # 14
CORRECTION_SHIFT = SEED_FRACTION + ERROR_FRACTION - RECIP_FRACTION  # 14
RESULT_SHIFT = LAMBDA_WIDTH + RECIP_FRACTION - COS_FRACTION + OUTPUT_SHIFT  # 32, less the leading zeros and the fine bits

# FINE BITS
# A coefficient whose eigenvalue is large comes out small, so it keeps up to five
# more fraction bits, and pass C takes them off again as its DCT-III entry shift.
# The count depends on m = max(k, l) alone, but for (0, 1) and (1, 0), which keep
# none. It is the most that keeps the right shift 12 - zeros - fine of the scaling
# at 0 or more: lambda(0, m) has at most 12 - fine leading zeros in 24 bits, and
# lambda(k, l) >= lambda(0, m). lambda(0, 1) has 12, so a fine bit there would also
# halve the range of the smoothest coefficients of a steep ramp.
FINE_BY_INDEX = (1, 1, 2, 3, 4, 4) + (5,) * (SIZE - 6)

# Fraction bits that pass C leaves on its output for column l, and that pass D
# takes off again as its DCT-III entry shift for coefficient l. They are one fewer
# than the eigenvalue scaling keeps from l = 2 on.
COLUMN_FINE_BY_INDEX = (0, 0, 1, 2, 3, 3) + (4,) * (SIZE - 6)


def cosine_table():
    """T[j] = round(2^20 (2 - 2 cos(pi j / 64))), 23-bit unsigned."""
    table = []
    for j in range(SIZE):
        exact = (1 << COS_FRACTION) * (2.0 - 2.0 * math.cos(math.pi * j / SIZE))
        # a value this close to a tie could round differently on another libm
        if abs(exact - math.floor(exact) - 0.5) < 1e-6:
            raise ArithmeticError(f"cosine table entry {j} is too close to a tie")
        table.append(int(math.floor(exact + 0.5)))
    return table


COSINE = cosine_table()


def eigenvalue(k, l):
    """lambda(k, l) at 2^-20, 24-bit unsigned."""
    return COSINE[k] + COSINE[l]


def normalize(lam):
    """Leading-zero count in 24 bits and the mantissa with bit 23 set."""
    zeros = LAMBDA_WIDTH - lam.bit_length()
    return lam << zeros, zeros


def newton(mantissa, seed):
    """One Newton step y1 = y0 (2 + bias - m y0) with floor rounding.

    mantissa is m at 2^-24, seed is y0 at 2^-12 and the result y1 is at 2^-20.
    """
    correction = ((1 << (LAMBDA_WIDTH + SEED_FRACTION)) - mantissa * seed + (NEWTON_BIAS << PRODUCT_SHIFT)) >> PRODUCT_SHIFT
    if not -(1 << 16) <= correction < (1 << 16):
        raise ArithmeticError("Newton correction outside 17 bits")
    return (seed << (RECIP_FRACTION - SEED_FRACTION)) + ((seed * correction) >> CORRECTION_SHIFT)


def relative_error(mantissa, recip):
    """Relative error of y1 against 1/m, as a float."""
    return recip * mantissa / float(1 << (LAMBDA_WIDTH + RECIP_FRACTION)) - 1.0


def seed_index(mantissa):
    return (mantissa >> (LAMBDA_WIDTH - 1 - SEED_INDEX_BITS)) & ((1 << SEED_INDEX_BITS) - 1)


@lru_cache(maxsize=None)
def seed_table():
    """Seed y0 at 2^-12 for each interval of the normalized mantissa.

    Each seed minimizes the largest reciprocal error over the mantissas that
    the eigenvalues of a 64x64 region put into its interval.
    """
    groups = {}
    for k in range(SIZE):
        for l in range(SIZE):
            if k == 0 and l == 0:
                continue
            mantissa, _ = normalize(eigenvalue(k, l))
            groups.setdefault(seed_index(mantissa), set()).add(mantissa)

    table = []
    for index in range(1 << SEED_INDEX_BITS):
        mantissas = sorted(groups[index])
        centre = round((1 << (LAMBDA_WIDTH + SEED_FRACTION + 1)) / (mantissas[0] + mantissas[-1]))
        best = None
        for seed in range(centre - 4, centre + 5):
            worst = max(abs(relative_error(m, newton(m, seed))) for m in mantissas)
            if best is None or worst < best[0]:
                best = (worst, seed)
        table.append(best[1])
    return tuple(table)


@lru_cache(maxsize=None)
def reciprocal(lam):
    """(y1, leading zeros) with 1/lam = y1 x 2^(zeros - 44) approximately."""
    mantissa, zeros = normalize(lam)
    return newton(mantissa, seed_table()[seed_index(mantissa)]), zeros


def fine_bits(k, l):
    """Extra fraction bits of coefficient (k, l) after the eigenvalue scaling."""
    if min(k, l) == 0 and max(k, l) == 1:
        return 0
    return FINE_BY_INDEX[max(k, l)]


def column_fine_bits(l):
    """Extra fraction bits of pass C's output for column l."""
    return COLUMN_FINE_BY_INDEX[l]


def eigen_scale(c, k, l):
    """sat16(rnd(c / lambda(k, l), 8 - fine)) with the reciprocal above; (0, 0) gives 0."""
    if not -32768 <= c <= 32767:
        raise ValueError("coefficient outside 16 bits")
    if not (0 <= k < SIZE and 0 <= l < SIZE):
        raise ValueError("coefficient index outside 0..63")
    if k == 0 and l == 0:
        return 0
    recip, zeros = reciprocal(eigenvalue(k, l))
    return sat16(rnd(c * recip, RESULT_SHIFT - zeros - fine_bits(k, l)))


def worst_reciprocal_error():
    """Largest relative error of the reciprocal over every (k, l) but (0, 0)."""
    worst = 0.0
    for k in range(SIZE):
        for l in range(SIZE):
            if k == 0 and l == 0:
                continue
            lam = eigenvalue(k, l)
            mantissa, _ = normalize(lam)
            recip, _ = reciprocal(lam)
            worst = max(worst, abs(relative_error(mantissa, recip)))
    return worst


if __name__ == "__main__":
    error = worst_reciprocal_error()
    print(f"worst reciprocal error {error:.4e} (2^{math.log2(error):.3f})")
    if error >= 2.0 ** -15:
        raise SystemExit("reciprocal error is not below 2^-15")
