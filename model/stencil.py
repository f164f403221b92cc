"""Weighted Laplacian stencil of one region, bit-exact to rtl/unwrap_stencil.sv."""

import numpy as np

SIZE = 64

PHASE = 0
PLAIN = 1

R_BITS = 27
OUT_BITS = 30
GAIN_SHIFT = 7


def round_shift(value, shift):
    """value / 2^shift rounded to nearest, ties away from zero, element-wise."""
    value = np.asarray(value, dtype=np.int64)
    if shift <= 0:
        return value << -shift
    magnitude = (np.abs(value) + (1 << (shift - 1))) >> shift
    return np.where(value < 0, -magnitude, magnitude)


def saturate16(value):
    return np.clip(value, -32768, 32767)


def edge_difference(here, there, mode):
    """d = there - here at 17 bits; in phase mode the wrapped 16-bit difference."""
    d = there - here
    if mode == PHASE:
        d = ((d + 32768) & 0xFFFF) - 32768
    return d


def _as_region(values, weights, mode):
    v = np.asarray(values, dtype=np.int64).reshape(SIZE, SIZE)
    w = np.asarray(weights, dtype=np.int64).reshape(SIZE, SIZE)
    if mode == PHASE:
        low, high = 0, 0xFFFF
    else:
        low, high = -32768, 32767
    if v.min() < low or v.max() > high:
        raise ValueError("values out of range for the mode")
    if w.min() < 0 or w.max() > 255:
        raise ValueError("weights must be 8-bit unsigned")
    return v, w


def normalize(weights, shift, gain):
    """v = rnd((w << shift) gain, 7), with the unit's 8-bit shifted weight, 16-bit product and 8-bit result.

    Inside a region every w << shift stays below 256 and v below 256, where this is the plan's
    normalization. Beyond that the unit keeps the low bits of each step, and so does this model.
    """
    shifted = (np.asarray(weights, dtype=np.int64) << shift) & 0xFF
    scaled = (shifted * gain + (1 << (GAIN_SHIFT - 1))) & 0xFFFF
    return (scaled >> GAIN_SHIFT) & 0xFF


def stencil_sum(values, weights, shift, gain, mode):
    """Exact S for every pixel: the edge terms -e d and +e d summed per pixel.

    e = min(v_a, v_n)^2 of the normalized weights. Edges stop at the region border.
    """
    if not 0 <= shift <= 7:
        raise ValueError("shift must be 0 to 7")
    if not 0 <= gain <= 255:
        raise ValueError("gain must be 8-bit unsigned")
    v, w = _as_region(values, weights, mode)
    scaled = normalize(w, shift, gain)
    total = np.zeros((SIZE, SIZE), dtype=np.int64)

    # horizontal edges, a left of n
    e = np.minimum(scaled[:, :-1], scaled[:, 1:]) ** 2
    term = e * edge_difference(v[:, :-1], v[:, 1:], mode)
    total[:, :-1] -= term
    total[:, 1:] += term

    # vertical edges, a above n
    e = np.minimum(scaled[:-1, :], scaled[1:, :]) ** 2
    term = e * edge_difference(v[:-1, :], v[1:, :], mode)
    total[:-1, :] -= term
    total[1:, :] += term
    return total


def stencil_out(values, weights, shift, gain, mode, scale=0):
    """The unit's output per pixel, h = scale bits finer.

    Phase mode gives r = rnd(S, 11 - h) saturated to 27 bits. Plain mode gives q = rnd(S, 5 - h) saturated to 30 bits.
    """
    if not 0 <= scale <= 6:
        raise ValueError("scale must be 0 to 6")
    total = stencil_sum(values, weights, shift, gain, mode)
    if mode == PHASE:
        return np.clip(round_shift(total, 11 - scale), -(1 << (R_BITS - 1)), (1 << (R_BITS - 1)) - 1)
    return np.clip(round_shift(total, 5 - scale), -(1 << (OUT_BITS - 1)), (1 << (OUT_BITS - 1)) - 1)
