NUM_WIDTH = 48
MANTISSA_BITS = 24


def _check_operand(name, value):
    low = -(1 << (NUM_WIDTH - 1))
    high = (1 << (NUM_WIDTH - 1)) - 1
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} does not fit {NUM_WIDTH} signed bits")


def divide(num, den):
    """Return (sign, m, k) with sign * m * 2^-k the rounded quotient num / den.

    sign is 1 for a negative quotient. m lies in [2^23, 2^24), or is 0 with
    sign and k also 0 when num is 0. k is the signed exponent.
    """
    _check_operand("num", num)
    _check_operand("den", den)
    if den == 0:
        raise ZeroDivisionError("step scalar with a zero divisor")
    if num == 0:
        return 0, 0, 0

    sign = 1 if (num < 0) != (den < 0) else 0
    dividend = abs(num)
    divisor = abs(den)

    # exponent from the operand lengths
    excess = dividend.bit_length() - divisor.bit_length()
    dividend_norm = dividend << (NUM_WIDTH - dividend.bit_length())
    divisor_norm = divisor << (NUM_WIDTH - divisor.bit_length())
    k = MANTISSA_BITS - 1 - excess
    if dividend_norm < divisor_norm:
        k += 1

    # quotient with one guard bit, then round half away
    if k + 1 >= 0:
        quotient = (dividend << (k + 1)) // divisor
    else:
        quotient = dividend // (divisor << -(k + 1))
    m = (quotient + 1) >> 1
    if m == 1 << MANTISSA_BITS:
        m = 1 << (MANTISSA_BITS - 1)
        k -= 1
    return sign, m, k

