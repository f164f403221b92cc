#!/usr/bin/env python3
import sys
from dataclasses import dataclass, field

import numpy as np

from arith import INT16_MAX, INT16_MIN, rnd, sat16, scale, wrap16
from dct import dct2, dct3
from divider import divide
from eigen import column_fine_bits, eigen_scale, fine_bits

SIZE = 64
PIXELS = SIZE * SIZE
PIXEL_BEATS = PIXELS // 2

# TRANSFORM SCALING
# Right shifts of the passes A, B, eigenvalue scaling, C and D. They add up to
# 14, the step from r at 2^-14 turn to z at 2^-10 turn with the 1/1024 of the
# unnormalized 2-D transform pair. The eigenvalue shift is built into eigen_scale.
SHIFT_A = 4
SHIFT_B = 2
SHIFT_EIGEN = 8
SHIFT_C = 0
SHIFT_D = 0
TRANSFORM_SHIFTS = (SHIFT_A, SHIFT_B, SHIFT_EIGEN, SHIFT_C, SHIFT_D)

# Formats of r and q
# r is held at 2^-(21 + h) turn in 27 bits, 7 bits finer than the transform reads it, and stored in 16 bits as a
# 13-bit mantissa m and a 3-bit code c worth m << 2c. q is held at r's scale, 2^-(21 + h) turn, in 30 bits.
R_FINE = 7
R_BITS = 27
R_MIN = -(1 << (R_BITS - 1))
R_MAX = (1 << (R_BITS - 1)) - 1
MANTISSA_BITS = 13
MANTISSA_MIN = -(1 << (MANTISSA_BITS - 1))
MANTISSA_MAX = (1 << (MANTISSA_BITS - 1)) - 1
CODE_BITS = 3
CODE_STEP = 2  # bits of shift per code
CODE_MAX = (1 << CODE_BITS) - 1
Q_FINE = 7
Q_BITS = 30
Q_MIN = -(1 << (Q_BITS - 1))
Q_MAX = (1 << (Q_BITS - 1)) - 1

# Stencil rounding, less the region scale h
SHIFT_R = 18 - R_FINE  # S at 2^-32 turn to r at 2^-(21 + h)
SHIFT_Q = 12 - Q_FINE  # S at 2^-26 turn to q at 2^-(21 + h)
SHIFT_PQ = 2 + Q_FINE  # each product p q at 2^-31 is rounded to 2^-22 before the sum
SHIFT_X = 2  # alpha is 4 times the true step
SHIFT_QR = 2 + Q_FINE - R_FINE  # alpha q is at 2^-19 turn, r at 2^-21

# Weight normalization
GAIN_SHIFT = 7  # the gain has 7 fraction bits
GAIN_NUMERATOR = 255 << GAIN_SHIFT  # the largest normalized weight is at most 255

# Region scale
# h0 counts the limits 2^(j/2 - 1/4) (j = 1, 2) that wmax exceeds as a multiple of the mean nonzero smaller weight
# of the input pairs, with each log2 taken from the leading one and the three bits after it. It is held to a quarter
# of the distance in eighths from wmax down to the largest pair minimum, so that a region with edges of full weight
# between its input pairs forms r at h0 = 0. At h0 = 2 one edge of full weight adds at most 4,161,600 (about 2^22)
# to r, whatever its difference, so r keeps within R_BITS where a full-weight line runs between the pairs too.
SCALE_LIMITS = (2, 6)  # 8 (j / 2 - 1 / 4) for j = 1, 2, in eighths of a bit
REGION_SCALE_MAX = len(SCALE_LIMITS)
GUARD_STEP_EIGHTHS = 4  # one bit of h0 for each half bit of weight between wmax and the largest pair minimum

# Scale steps
# Before each iteration the scale h moves so that the largest r of the last pass R or F has SCALE_TARGET magnitude
# bits, within 0 to SCALE_MAX. Five bits of R_BITS stay free for the growth of r in the updates of pass F. The step up is
# also held to what leaves the largest p of the last pass E P_TARGET magnitude bits, because z and p follow the solution's
# correction and not r: a smooth residual is small while its correction is large. The first iteration has no p yet and
# takes no step up.
SCALE_TARGET = 14 + R_FINE
P_TARGET = 14
SCALE_MAX = 6

# PACKETS
TYPE_CONFIG = 1
TYPE_REGION = 2
LIMIT_MAX = 32
LIMIT_RESET = 32
THRESHOLD_RESET = 0
THRESHOLD_SHIFT = 12  # T at 2^-16 turn^2 against r.r at 2^-28

# STATUS WORD
RESIDUAL_MASK = (1 << 48) - 1
ITERATIONS_LSB = 48
FLAG_CONVERGED = 1 << 54
FLAG_ZERO_DIVISOR = 1 << 55
FLAG_SHORT = 1 << 56
FLAG_LONG = 1 << 57
FLAG_UNKNOWN_TYPE = 1 << 58
FLAG_REJECTED_CONFIG = 1 << 59
FLAG_LONG_CONFIG = 1 << 60
REGION_LSB = 61
REGION_NUMBERS = 8  # the field counts status beats since reset, modulo 8

STAGES = ("read", "A", "B", "eigen", "C", "D", "p", "x", "r")


# ARITHMETIC PASSES

def weight_shift(weight_max):
    """Left shift that brings the largest weight into [128, 255]."""
    weight_max = int(weight_max)
    return 0 if weight_max == 0 else 8 - weight_max.bit_length()


def weight_gain(weight_max):
    """Gain at 2^-7 that takes the shifted largest weight to 253..255: floor(32640 / (wmax << s)).

    A region of zero weights takes the gain of 128, 255.
    """
    weight_max = int(weight_max)
    return GAIN_NUMERATOR // max(weight_max << weight_shift(weight_max), 128)


def normalized_weights(weight):
    """rnd((w << s) g, 7) for every weight of the region."""
    weight = np.asarray(weight, dtype=np.int64)
    shift = weight_shift(weight.max())
    return ((weight << shift) * weight_gain(weight.max()) + (1 << (GAIN_SHIFT - 1))) >> GAIN_SHIFT


def pair_minimums(weight):
    """Sum, count of nonzero values and largest value of the smaller weight of each input pair (pixels 2b, 2b + 1)."""
    flat = np.asarray(weight, dtype=np.int64).reshape(-1)
    smaller = np.minimum(flat[0::2], flat[1::2])
    return int(smaller.sum()), int(np.count_nonzero(smaller)), int(smaller.max())


def log_eighths(value):
    """log2 of a positive integer in eighths: 8 times the position of its leading one, plus the next three bits."""
    position = value.bit_length() - 1
    return 8 * position + (((value << 3) >> position) & 7)


def region_scale(weight):
    """h0: the number of limits 2 and 6 that L(wmax) + L(count) - L(sum) exceeds, L = log_eighths.

    sum and count are those of the nonzero pair minimums, and h0 is 0 where the count is 0. h0 is at most
    (L(wmax) - L(largest pair minimum)) // GUARD_STEP_EIGHTHS.
    """
    weight = np.asarray(weight, dtype=np.int64)
    weight_max = int(weight.max())
    total, count, largest = pair_minimums(weight)
    if count == 0:
        return 0
    level = log_eighths(weight_max) + log_eighths(count) - log_eighths(total)
    scale = sum(1 for limit in SCALE_LIMITS if level > limit)
    guard = (log_eighths(weight_max) - log_eighths(largest)) // GUARD_STEP_EIGHTHS
    return min(scale, guard)


def magnitude_bits(values):
    """Bit length of the OR of v, or of ~v for negative v, over all values: the magnitude bits of the largest."""
    values = np.asarray(values, dtype=np.int64).reshape(-1)
    return int(np.bitwise_or.reduce(np.where(values < 0, ~values, values))).bit_length()


def scale_step(scale, bits, p_bits=P_TARGET):
    """Step of h before an iteration, from the magnitude bits of r and of p before it.

    p_bits is P_TARGET in the first iteration, which holds the step to 0 or less.
    """
    return max(-scale, min(SCALE_MAX - scale, SCALE_TARGET - bits, P_TARGET - p_bits))


def shift_read(values, step):
    """r read at the new scale: shifted left by a step of 0 or more, rounded right otherwise.

    A step up leaves at most SCALE_TARGET magnitude bits, so a left shift never leaves R_BITS.
    """
    values = np.asarray(values, dtype=np.int64)
    return values << step if step >= 0 else rnd(values, -step)


def transform_read(values, step):
    """r as the transform and r.z read it, at 2^-(14 + h): one rounding of the stored r by R_FINE - step, sat16.

    A step leaves at most SCALE_TARGET magnitude bits, and this fits 16 bits, unless the step is held at -h.
    """
    return sat16(rnd(np.asarray(values, dtype=np.int64), R_FINE - step))


def residual_read(values):
    """r as r.r reads it, at 2^-(14 + h), from r before its code, saturated to 16 bits."""
    return sat16(rnd(np.asarray(values, dtype=np.int64), R_FINE))


def encode_r(values):
    """Code and mantissa of each r, rounded to nearest with ties away from zero.

    The code c0 is the smallest whose mantissa holds the magnitude bits of v, and m = rnd(v, 2 c0). Where that
    carries out of the mantissa (v within half an LSB of 4096 << 2 c0), the next code holds it as 1024, the same
    value. At the top code, which has no next, m saturates at MANTISSA_MAX.
    """
    values = np.asarray(values, dtype=np.int64)
    if values.size and (values.min() < R_MIN or values.max() > R_MAX):
        raise ValueError("r beyond R_BITS")
    bits = np.where(values < 0, ~values, values)
    code = np.zeros_like(values)
    for level in range(1, CODE_MAX + 1):
        code += bits >= 1 << (MANTISSA_BITS - 1 + CODE_STEP * (level - 1))
    mantissa = np.empty_like(values)
    for level in range(CODE_MAX + 1):
        chosen = code == level
        mantissa[chosen] = rnd(values[chosen], CODE_STEP * level)
    carry = mantissa > MANTISSA_MAX
    top = carry & (code == CODE_MAX)
    mantissa[top] = MANTISSA_MAX
    carry &= ~top
    code[carry] += 1
    mantissa[carry] = 1 << (MANTISSA_BITS - 1 - CODE_STEP)
    return code, mantissa


def decode_r(code, mantissa):
    return np.asarray(mantissa, dtype=np.int64) << (CODE_STEP * np.asarray(code, dtype=np.int64))


def store_r(values):
    """r as the memory holds it: the value of its code and mantissa."""
    return decode_r(*encode_r(values))


def edge_weights(weight):
    """Edge weights to the right and lower neighbours, e = min(v_a, v_n)^2 of the normalized weights."""
    normalized = normalized_weights(weight)
    horizontal = np.minimum(normalized[:, :-1], normalized[:, 1:]) ** 2
    vertical = np.minimum(normalized[:-1, :], normalized[1:, :]) ** 2
    return horizontal, vertical


def edge_sum(term_horizontal, term_vertical):
    """S_a: each edge adds -e d to its first pixel and +e d to the second."""
    total = np.zeros((SIZE, SIZE), dtype=np.result_type(term_horizontal, term_vertical))
    total[:, :-1] -= term_horizontal
    total[:, 1:] += term_horizontal
    total[:-1, :] -= term_vertical
    total[1:, :] += term_vertical
    return total


def stencil_phase(phase, edges):
    """Exact S of pass R from the wrapped differences of the phase."""
    horizontal, vertical = edges
    phase = phase.astype(np.int64)
    difference_h = wrap16(phase[:, 1:] - phase[:, :-1])
    difference_v = wrap16(phase[1:, :] - phase[:-1, :])
    return edge_sum(horizontal * difference_h, vertical * difference_v)


def stencil_vector(vector, edges):
    """Exact S of passes E and F, the weighted Laplacian of p."""
    horizontal, vertical = edges
    difference_h = vector[:, 1:] - vector[:, :-1]
    difference_v = vector[1:, :] - vector[:-1, :]
    return edge_sum(horizontal * difference_h, vertical * difference_v)


def at_rails(values, low=INT16_MIN, high=INT16_MAX):
    return int(np.count_nonzero((values >= high) | (values <= low)))


class Preconditioner:
    """Passes A to D: z from r through the DCT pair and the eigenvalues."""

    shifts = TRANSFORM_SHIFTS

    def eigen(self, coefficient, k, l):
        return eigen_scale(coefficient, k, l)

    def rows(self, transform, values, shift):
        return np.array([transform([int(v) for v in row], shift) for row in values], dtype=np.int64)

    def fine(self, l):
        """Fine bits of the DCT-III entry in pass C, for the column of index l."""
        return [fine_bits(k, l) for k in range(SIZE)]

    def column_fine(self):
        """Fine bits of the DCT-III entry in pass D, which pass C's output keeps."""
        return [column_fine_bits(l) for l in range(SIZE)]

    def apply(self, r, rails):
        shift_a, shift_b, _, shift_c, shift_d = self.shifts

        # A: DCT-II along rows
        t = self.rows(dct2, r, shift_a)
        rails["A"] += at_rails(t)
        t = sat16(t)

        # B: DCT-II along columns, then the eigenvalues
        t = self.rows(dct2, t.T, shift_b).T
        rails["B"] += at_rails(t)
        t = sat16(t)
        scaled = np.empty_like(t)
        for k in range(SIZE):
            for l in range(SIZE):
                scaled[k, l] = self.eigen(int(t[k, l]), k, l)
        rails["eigen"] += at_rails(scaled)
        t = sat16(scaled)

        # C: DCT-III along columns, each coefficient entering with its fine bits and each column keeping its own
        t = np.array([dct3([int(v) for v in t[:, l]], shift_c, self.fine(l), column_fine_bits(l)) for l in range(SIZE)],
                     dtype=np.int64).T
        rails["C"] += at_rails(t)
        t = sat16(t)

        # D: DCT-III along rows, each coefficient entering with the fine bits of its column
        fine = self.column_fine()
        z = np.array([dct3([int(v) for v in row], shift_d, fine) for row in t], dtype=np.int64)
        rails["D"] += at_rails(z)
        return sat16(z)


@dataclass
class Solution:
    x: np.ndarray
    residual: int = 0  # r.r of the last pass at 2^-28, rnd(r.r, 2 h)
    scale: int = 0  # region scale h0 of pass R
    scales: list = field(default_factory=list)  # h of every iteration
    iterations: int = 0
    converged: bool = False
    zero_divisor: bool = False
    history: list = field(default_factory=list)  # rnd(r.r, 2 h) after R and after every F
    rails: dict = field(default_factory=lambda: dict.fromkeys(STAGES, 0))


def solve(phase, weight, limit=LIMIT_RESET, threshold=THRESHOLD_RESET, preconditioner=None):
    """Passes I, R and A to F on one region; phase and weight are 64x64 arrays."""
    if preconditioner is None:
        preconditioner = Preconditioner()
    phase = np.asarray(phase, dtype=np.int64).reshape(SIZE, SIZE)
    weight = np.asarray(weight, dtype=np.int64).reshape(SIZE, SIZE)
    solution = Solution(x=np.zeros((SIZE, SIZE), dtype=np.int64))
    rails = solution.rails

    # R: right-hand side
    edges = edge_weights(weight)
    scale_bits = region_scale(weight)
    solution.scale = scale_bits
    r_written = rnd(stencil_phase(phase, edges), SHIFT_R - scale_bits)
    rails["r"] += at_rails(r_written, R_MIN, R_MAX)
    r_written = np.clip(r_written, R_MIN, R_MAX)
    t = residual_read(r_written)
    residual = rnd(int(np.sum(t * t)), 2 * scale_bits)
    solution.history.append(residual)
    r = store_r(r_written)

    x = solution.x
    p = np.zeros_like(x)
    rz_previous = 0
    stop_level = threshold << THRESHOLD_SHIFT
    while solution.iterations < limit:
        iteration = solution.iterations + 1

        # scale step: r, and p through beta, move to the new h
        step = scale_step(scale_bits, magnitude_bits(r_written), P_TARGET if iteration == 1 else magnitude_bits(p))
        rails["read"] += at_rails(rnd(r, R_FINE - step))
        r_transform = transform_read(r, step)
        r = shift_read(r, step)
        scale_bits += step
        solution.scales.append(scale_bits)

        # A to D: preconditioned residual
        z = preconditioner.apply(r_transform, rails)
        rz = int(np.sum(r_transform * z))

        # E: search direction and q = Q p
        if iteration == 1:
            p = z
        else:
            if rz_previous == 0:
                solution.zero_divisor = True
                break
            beta = divide(rz, rz_previous)
            p_new = z + scale(p, *beta, step)
            rails["p"] += at_rails(p_new)
            p = sat16(p_new)
        q = np.clip(rnd(stencil_vector(p, edges), SHIFT_Q - scale_bits), Q_MIN, Q_MAX)
        pq = int(np.sum(rnd(p * q, SHIFT_PQ)))
        if pq == 0:
            solution.zero_divisor = True
            break
        alpha = divide(rz, pq)

        # F: updates of x and r
        x_new = x + scale(p, *alpha, SHIFT_X)
        rails["x"] += at_rails(x_new)
        x = sat16(x_new)
        r_written = r - scale(q, *alpha, SHIFT_QR)
        rails["r"] += at_rails(r_written, R_MIN, R_MAX)
        r_written = np.clip(r_written, R_MIN, R_MAX)
        t = residual_read(r_written)
        residual = rnd(int(np.sum(t * t)), 2 * scale_bits)
        r = store_r(r_written)
        solution.history.append(residual)
        solution.iterations = iteration
        rz_previous = rz
        if residual <= stop_level:
            solution.converged = True
            break

    solution.x = x
    solution.residual = residual
    return solution


# PACKET LEVEL

def config_beat(limit, threshold, reserved=0):
    return TYPE_CONFIG << 44 | (reserved & 0x3F) << 38 | (limit & 0x3F) << 32 | (threshold & 0xFFFFFFFF)


def region_header(reserved=0):
    return TYPE_REGION << 44 | (reserved & ((1 << 44) - 1))


def pixel_beats(phase, weight):
    """Data of the 2,048 pixel beats of a region, raster order."""
    phase = np.asarray(phase, dtype=np.int64).reshape(-1) & 0xFFFF
    weight = np.asarray(weight, dtype=np.int64).reshape(-1) & 0xFF
    low = phase[0::2] | weight[0::2] << 16
    high = phase[1::2] | weight[1::2] << 16
    return [int(v) for v in low | high << 24]


def region_packet(phase, weight):
    """A well-formed region packet as (last, data) beats."""
    data = pixel_beats(phase, weight)
    return [(0, region_header())] + [(0, v) for v in data[:-1]] + [(1, data[-1])]


def unpack_pixels(data):
    """Phase and weight arrays from a list of pixel beat data, zero filled."""
    words = np.zeros(PIXEL_BEATS, dtype=np.int64)
    words[: len(data)] = np.array(data, dtype=np.int64) if data else 0
    phase = np.empty(PIXELS, dtype=np.int64)
    weight = np.empty(PIXELS, dtype=np.int64)
    phase[0::2] = words & 0xFFFF
    weight[0::2] = words >> 16 & 0xFF
    phase[1::2] = words >> 24 & 0xFFFF
    weight[1::2] = words >> 40 & 0xFF
    return phase.reshape(SIZE, SIZE), weight.reshape(SIZE, SIZE)


def output_beats(x):
    """The 1,024 pixel beats of x, four pixels a beat."""
    pixels = (np.asarray(x, dtype=np.int64).reshape(-1) & 0xFFFF).astype(np.uint64)
    words = pixels[0::4] | pixels[1::4] << 16 | pixels[2::4] << 32 | pixels[3::4] << 48
    return [(0, int(v)) for v in words]


def status_word(solution, flags, region_number=0):
    word = (region_number % REGION_NUMBERS) << REGION_LSB
    word |= solution.residual & RESIDUAL_MASK
    word |= solution.iterations << ITERATIONS_LSB
    if solution.converged:
        word |= FLAG_CONVERGED
    if solution.zero_divisor:
        word |= FLAG_ZERO_DIVISOR
    return word | flags


@dataclass
class Region:
    solution: Solution
    status: int
    limit: int
    threshold: int
    first_beat: int  # index of the header in the input
    number: int = 0  # region number of the status word


class Unwrapper:
    """Packet parser and sequencer state, from reset."""

    def __init__(self, preconditioner=None):
        self.preconditioner = preconditioner
        self.reset()

    def reset(self):
        """State at the end of a reset: configuration, pending flags and region count."""
        self.limit = LIMIT_RESET
        self.threshold = THRESHOLD_RESET
        self.pending = 0
        self.status_beats = 0

    def run(self, beats):
        """Output beats (last, data) and Region records for a list of input beats.

        A packet cut off by the end of the list produces no output. The configuration, the pending
        flags and the count of status beats carry over to the next call. reset() sets them as a reset
        does, so a region that a reset cuts off is not counted.
        """
        outputs = []
        regions = []
        position = 0

        def discard_to_last(start):
            for index in range(start, len(beats)):
                if beats[index][0]:
                    return index + 1
            return None

        while position < len(beats):
            last, data = beats[position]
            packet_type = data >> 44 & 0xF

            # configuration
            if packet_type == TYPE_CONFIG:
                limit = data >> 32 & 0x3F
                if 1 <= limit <= LIMIT_MAX:
                    self.limit = limit
                    self.threshold = data & 0xFFFFFFFF
                else:
                    self.pending |= FLAG_REJECTED_CONFIG
                position += 1
                if not last:
                    self.pending |= FLAG_LONG_CONFIG
                    position = discard_to_last(position)
                    if position is None:
                        break
                continue

            # unknown type
            if packet_type != TYPE_REGION:
                self.pending |= FLAG_UNKNOWN_TYPE
                position = discard_to_last(position) if not last else position + 1
                if position is None:
                    break
                continue

            # region
            header = position
            flags = 0
            data_beats = []
            position += 1
            if last:
                flags |= FLAG_SHORT
            else:
                while len(data_beats) < PIXEL_BEATS and position < len(beats):
                    last, data = beats[position]
                    data_beats.append(data)
                    position += 1
                    if last:
                        break
                if len(data_beats) < PIXEL_BEATS and not last:
                    break
                if len(data_beats) < PIXEL_BEATS:
                    flags |= FLAG_SHORT
                elif not last:
                    flags |= FLAG_LONG

            phase, weight = unpack_pixels(data_beats)
            solution = solve(phase, weight, self.limit, self.threshold, self.preconditioner)
            number = self.status_beats % REGION_NUMBERS
            status = status_word(solution, flags | self.pending, number)
            self.pending = 0
            self.status_beats += 1
            outputs.extend(output_beats(solution.x))
            outputs.append((1, status))
            regions.append(Region(solution, status, self.limit, self.threshold, header, number))

            if flags & FLAG_LONG:
                position = discard_to_last(position)
                if position is None:
                    break

        return outputs, regions


# BEAT FILES

def read_beats(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            last, data = line.split()
            beats.append((int(last), int(data, 16)))
    return beats


def format_input(beat):
    return f"{beat[0]} {beat[1]:012x}"


def format_output(beat):
    return f"{beat[0]} {beat[1]:016x}"


def main(arguments):
    if len(arguments) != 1:
        print("usage: unwrap_model.py IN_FILE  (prints the output beats)", file=sys.stderr)
        return 2
    outputs, _ = Unwrapper().run(read_beats(arguments[0]))
    for beat in outputs:
        print(format_output(beat))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
