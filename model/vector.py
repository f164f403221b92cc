from arith import rnd, sat16, scale

DOT_RZ = 0
DOT_PQ = 1
DOT_RR = 2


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


def update_r(r, q, alpha):
    """r = r - alpha q. alpha is 4 times the true step, and q has the LSB of r."""
    return sat16(r - scale(q, *alpha, 2))


def dot_term(op, a, b):
    """Product of one pixel. b is the 23-bit port value, of which r.z reads the low 16 bits."""
    if op == DOT_RZ:
        return a * signed(b, 16)
    if op == DOT_PQ:
        return rnd(a * signed(b, 23), 2)
    if op == DOT_RR:
        return a * a
    raise ValueError(f"unknown dot product op {op}")


def dot(op, a_values, b_values):
    """Sum of the products of one beat of pixels."""
    return sum(dot_term(op, a, b) for a, b in zip(a_values, b_values))
