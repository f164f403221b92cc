from arith import rnd, sat16, scale
from unwrap_model import Q_BITS, R_MAX, R_MIN, SHIFT_PQ, SHIFT_QR, decode_r, shift_read

DOT_RZ = 0
DOT_PQ = 1
DOT_RR = 2

MANTISSA_MASK = (1 << 13) - 1
CODE_LSB = 13


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def update_p(z, p, beta, first):
    """p = z + beta p, or z in the first iteration."""
    if first:
        return z
    return sat16(z + scale(p, *beta, 0))


def update_x(x, p, alpha):
    """x = x + alpha p. alpha is 4 times the true step here, hence the extra shift."""
    return sat16(x + scale(p, *alpha, 2))


def update_r(word, step, q, alpha):
    """r = r - alpha q in 27 bits, from the stored word of r and the scale step of the iteration."""
    r = int(shift_read(decode_r(word >> CODE_LSB, signed(word & MANTISSA_MASK, 13)), step))
    return max(R_MIN, min(R_MAX, r - scale(q, *alpha, SHIFT_QR)))


def dot_term(op, a, b, round_bit=0):
    """Product of one pixel. b is the 30-bit port value, of which r.z reads the low 16 bits.

    r.r squares a + round_bit, the rounded r that the crossbar gives as its floor and the round bit.
    """
    if op == DOT_RZ:
        return a * signed(b, 16)
    if op == DOT_PQ:
        return rnd(a * signed(b, Q_BITS), SHIFT_PQ)
    if op == DOT_RR:
        return (a + round_bit) * (a + round_bit)
    raise ValueError(f"unknown dot product op {op}")


def dot(op, a_values, b_values, rounds):
    """Sum of the products of one beat of pixels."""
    return sum(dot_term(op, a, b, c) for a, b, c in zip(a_values, b_values, rounds))
