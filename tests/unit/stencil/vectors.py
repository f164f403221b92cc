"""Cycle vectors for the stencil testbench, expected results from model/stencil.py."""

import argparse
import pathlib
import re
import sys

import numpy as np

REPO = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO / "model"))

import stencil  # noqa: E402

SIZE = stencil.SIZE
GROUPS = SIZE // 4
PASS_CYCLES = SIZE * GROUPS
FLUSH_CYCLES = GROUPS


def read_latency(rtl_dir):
    text = (rtl_dir / "unwrap_stencil_pkg.sv").read_text()
    match = re.search(r"STENCIL_LATENCY\s*=\s*(\d+)", text)
    if match is None:
        raise SystemExit("STENCIL_LATENCY not found in unwrap_stencil_pkg.sv")
    return int(match.group(1))


def table_gain(largest):
    return 32640 // max(largest, 128)


def scalar_normalize(weight, shift, gain):
    shifted = (int(weight) << shift) & 0xFF
    return (((shifted * gain) + 64) & 0xFFFF) >> 7 & 0xFF


def scalar_sum(values, weights, shift, gain, mode):
    """Pixel by pixel form of the plan's stencil, to cross-check the vector model."""
    total = [[0] * SIZE for _ in range(SIZE)]
    for i in range(SIZE):
        for j in range(SIZE):
            for di, dj in ((0, 1), (1, 0)):
                ni, nj = i + di, j + dj
                if ni >= SIZE or nj >= SIZE:
                    continue
                here = int(values[i][j])
                there = int(values[ni][nj])
                d = there - here
                if mode == stencil.PHASE:
                    d = ((d + 32768) % 65536) - 32768
                e = min(scalar_normalize(weights[i][j], shift, gain),
                        scalar_normalize(weights[ni][nj], shift, gain)) ** 2
                total[i][j] -= e * d
                total[ni][nj] += e * d
    return np.array(total, dtype=np.int64)


# REGIONS

def random_phase(rng):
    return rng.integers(0, 1 << 16, (SIZE, SIZE))


def random_plain(rng):
    return rng.integers(-32768, 32768, (SIZE, SIZE))


def region_weights(rng, shift, largest=None):
    """Weights of a region whose largest weight has shift leading zeros, with the gain of the table."""
    if largest is None:
        largest = int(rng.integers(128 >> shift, 256 >> shift))
    weights = rng.integers(0, largest + 1, (SIZE, SIZE))
    weights[rng.integers(0, SIZE), rng.integers(0, SIZE)] = largest
    return weights, table_gain(largest << shift)


def half_turn():
    """Checkerboard of 0 and half a turn at full weight: every edge has d = -32768."""
    rows, columns = np.indices((SIZE, SIZE))
    values = np.where((rows + columns) % 2 == 0, 0, 0x8000)
    return values, np.full((SIZE, SIZE), 255)


def steep_checkerboard():
    """Checkerboard of 0 and just under half a turn at full weight: every inner pixel has four edge terms of one sign,
    the largest |S| of phase mode."""
    rows, columns = np.indices((SIZE, SIZE))
    values = np.where((rows + columns) % 2 == 0, 0, 0x7FFF)
    return values, np.full((SIZE, SIZE), 255)


def border_spikes(mode):
    """Large values on the four corners and the middle of each border, zero elsewhere."""
    values = np.zeros((SIZE, SIZE), dtype=np.int64)
    spike = 0x7FFF if mode == stencil.PLAIN else 0x4000
    last = SIZE - 1
    middle = SIZE // 2
    for i, j in ((0, 0), (0, last), (last, 0), (last, last), (0, middle), (last, middle), (middle, 0),
                 (middle, last), (0, 3), (0, 4), (last, 59), (last, 60)):
        values[i, j] = spike
    return values, np.full((SIZE, SIZE), 255)


def column_ramp(mode):
    """Steps at every group border, so each carried edge has its own value."""
    columns = np.tile(np.arange(SIZE), (SIZE, 1))
    rows = columns.T
    values = (columns * 1021 + rows * 37) & 0xFFFF
    if mode == stencil.PLAIN:
        values = values - 32768
    weights = (columns * 3 + rows * 5) % 256
    return values, weights


def extreme_plain():
    """Alternating full-scale signed values at full weight: the largest |S| of plain mode."""
    rows, columns = np.indices((SIZE, SIZE))
    values = np.where((rows + columns) % 2 == 0, 32767, -32768)
    return values, np.full((SIZE, SIZE), 255)


def tie_grid(rng, mode, scale):
    """Random values at one normalized weight, 32 in phase mode and 8 in plain mode, halved for each two scales
    from 1 and from 2.

    e is then the largest power of two at or below the rounding's half LSB, so many sums sit exactly halfway between
    two results.
    """
    weight = 32 >> ((scale + 1) // 2) if mode == stencil.PHASE else 8 >> (scale // 2)
    values = random_phase(rng) if mode == stencil.PHASE else random_plain(rng)
    return values, np.full((SIZE, SIZE), weight)


def build_passes(rng):
    passes = []

    # regions as the sequencer sets them up
    for shift in range(8):
        weights, gain = region_weights(rng, shift)
        passes.append(("phase region s=%d" % shift, random_phase(rng), weights, shift, gain, stencil.PHASE))
        weights, gain = region_weights(rng, shift)
        passes.append(("plain region s=%d" % shift, random_plain(rng), weights, shift, gain, stencil.PLAIN))
    for shift, largest, mode in ((0, 128, stencil.PHASE), (7, 1, stencil.PLAIN), (0, 255, stencil.PLAIN)):
        weights, gain = region_weights(rng, shift, largest)
        values = random_phase(rng) if mode == stencil.PHASE else random_plain(rng)
        passes.append(("region wmax=%d s=%d" % (largest, shift), values, weights, shift, gain, mode))

    # any weight, shift and gain, so that w << s and the scaled weight wrap
    for shift, gain in ((0, 0), (3, 255), (7, None), (1, None), (5, None), (2, None)):
        gain = int(rng.integers(1, 256)) if gain is None else gain
        passes.append(("phase full weights s=%d g=%d" % (shift, gain), random_phase(rng),
                       rng.integers(0, 256, (SIZE, SIZE)), shift, gain, stencil.PHASE))
        gain = int(rng.integers(1, 256))
        passes.append(("plain full weights s=%d g=%d" % (shift, gain), random_plain(rng),
                       rng.integers(0, 256, (SIZE, SIZE)), shift, gain, stencil.PLAIN))

    # chosen patterns at full normalized weight
    values, weights = half_turn()
    passes.append(("half turn", values, weights, 0, 128, stencil.PHASE))
    values, weights = border_spikes(stencil.PHASE)
    passes.append(("phase border spikes", values, weights, 0, 128, stencil.PHASE))
    values, weights = border_spikes(stencil.PLAIN)
    passes.append(("plain border spikes", values, weights, 0, 128, stencil.PLAIN))
    for mode in (stencil.PHASE, stencil.PLAIN):
        values, weights = column_ramp(mode)
        passes.append(("column ramp mode %d" % mode, values, weights, 0, table_gain(weights.max()), mode))
    values, weights = extreme_plain()
    passes.append(("plain extremes", values, weights, 0, 128, stencil.PLAIN))
    # a region of wmax 3 reaches v = 255 too
    passes.append(("plain extremes s=6", values, np.full((SIZE, SIZE), 3), 6, table_gain(3 << 6), stencil.PLAIN))
    constant = np.full((SIZE, SIZE), 12345)
    passes.append(("constant", constant, rng.integers(0, 256, (SIZE, SIZE)), 0, int(rng.integers(0, 256)),
                   stencil.PHASE))
    passes.append(("zero weights", random_phase(rng), np.zeros((SIZE, SIZE), dtype=np.int64), 5, 255,
                   stencil.PHASE))

    # scale k runs through 0 to 6 over the passes above
    passes = [entry + (index % 7,) for index, entry in enumerate(passes)]

    # saturation of r and q, and exact ties, at every scale
    for scale in range(7):
        values, weights = half_turn()
        passes.append(("half turn k=%d" % scale, values, weights, 0, 128, stencil.PHASE, scale))
        values, weights = steep_checkerboard()
        passes.append(("steep checkerboard k=%d" % scale, values, weights, 0, 128, stencil.PHASE, scale))
        values, weights = extreme_plain()
        passes.append(("plain extremes k=%d" % scale, values, weights, 0, 128, stencil.PLAIN, scale))
        for mode in (stencil.PHASE, stencil.PLAIN):
            values, weights = tie_grid(rng, mode, scale)
            passes.append(("ties mode %d k=%d" % (mode, scale), values, weights, 0, 128, mode, scale))
    return passes


def check_model(passes):
    """Properties of the model itself before it judges the RTL."""
    cross_checked = ("half turn", "column ramp mode 0", "plain border spikes", "phase region s=2",
                     "plain full weights s=3", "plain extremes s=6")
    limits = {mode: (-(1 << (bits - 1)), (1 << (bits - 1)) - 1)
              for mode, bits in ((stencil.PHASE, stencil.R_BITS), (stencil.PLAIN, stencil.OUT_BITS))}
    shifts = {stencil.PHASE: 11, stencil.PLAIN: 5}
    saturated = set()
    ties = set()
    for name, values, weights, shift, gain, mode, scale in passes:
        if name.split(" g=")[0] in cross_checked:
            fast = stencil.stencil_sum(values, weights, shift, gain, mode)
            slow = scalar_sum(values, weights, shift, gain, mode)
            if not np.array_equal(fast, slow):
                raise SystemExit("model and scalar reference differ on %s" % name)
        total = stencil.stencil_sum(values, weights, shift, gain, mode)
        if total.sum() != 0:
            raise SystemExit("stencil sum of %s is %d, not 0" % (name, total.sum()))
        if name.startswith("half turn") and not np.any(total):
            raise SystemExit("half turn case gives no terms")
        if name == "constant" and np.any(total):
            raise SystemExit("stencil of a constant is not 0")
        if name.startswith(("phase region", "plain region", "region")):
            largest = stencil.normalize(weights, shift, gain).max()
            if not 253 <= largest <= 255:
                raise SystemExit("largest normalized weight of %s is %d, not 253 to 255" % (name, largest))

        # the output is the rounded sum, clipped at the limits of the mode
        rounding = shifts[mode] - scale
        low, high = limits[mode]
        result = stencil.stencil_out(values, weights, shift, gain, mode, scale)
        if rounding > 0:
            exact = np.where(total < 0, -((-total + (1 << (rounding - 1))) >> rounding),
                             (total + (1 << (rounding - 1))) >> rounding)
        else:
            exact = total << -rounding
        if not np.array_equal(result, np.clip(exact, low, high)):
            raise SystemExit("stencil_out of %s is not the sum rounded at 2^%d" % (name, rounding))
        if np.any(exact > high):
            saturated.add((mode, scale, 1))
        if np.any(exact < low):
            saturated.add((mode, scale, -1))
        remainder = total & ((1 << max(rounding, 0)) - 1)
        halfway = (remainder == 1 << (rounding - 1)) if rounding > 0 else np.zeros_like(total, dtype=bool)
        if np.any(halfway & (total > 0)):
            ties.add((mode, scale, 1))
        if np.any(halfway & (total < 0)):
            ties.add((mode, scale, -1))
        if scale and np.array_equal(result, stencil.stencil_out(values, weights, shift, gain, mode)) and np.any(total):
            raise SystemExit("scale %d makes no difference to %s" % (scale, name))
        if name.startswith("plain extremes") and scale == 0 and np.abs(result).max() < 1 << (stencil.OUT_BITS - 2):
            raise SystemExit("%s leaves the top bits of out_s unused" % name)

    # coverage the passes must reach
    for mode in (stencil.PHASE, stencil.PLAIN):
        for sign in (1, -1):
            # q at scales 5 and 6 is S shifted left, which has no ties
            for scale in range(7):
                if shifts[mode] - scale > 0 and (mode, scale, sign) not in ties:
                    raise SystemExit("no exact tie of sign %d in mode %d at scale %d" % (sign, mode, scale))
            # |S| stays below 4 x 255^2 x 2^15 in phase mode and 4 x 255^2 x 2^16 in plain mode, so a result
            # saturates only at the scales where that bound rounds past its limit
            bound = 4 * 255**2 << (15 if mode == stencil.PHASE else 16)
            for scale in range(1, 7):
                if (bound * 2**scale >> shifts[mode]) > limits[mode][1] and (mode, scale, sign) not in saturated:
                    raise SystemExit("no saturation of sign %d in mode %d at scale %d" % (sign, mode, scale))


# TIMELINE

def to_hex(value, bits):
    return format(int(value) & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


def write_vectors(path, passes, latency, rng):
    """One line per cycle: stimulus word, then the expected outputs after the edge.

    Stimulus {rst, in_valid, in_first, mode, scale, wshift, wgain, in_v[3..0], in_w[3..0]}, 114 bits.
    Expected {phase, out_valid, out_s[3..0], out_center[3..0]}, 186 bits; phase marks the outputs of a pass in phase
    mode, whose r.r operands the bench checks.
    """
    gaps = [FLUSH_CYCLES, FLUSH_CYCLES + 1] + list(rng.integers(FLUSH_CYCLES, 60, len(passes)))
    starts = []
    cycle = 3
    for index in range(len(passes)):
        starts.append(cycle)
        cycle += PASS_CYCLES + int(gaps[index])
    # a pass cut by a reset, then a whole pass again
    cut_start = cycle
    cut_reset = cut_start + PASS_CYCLES // 2 + 7
    cycle = cut_reset + 5
    starts.append(cycle)
    total_cycles = cycle + PASS_CYCLES + latency + 20

    rst = np.zeros(total_cycles, dtype=np.int64)
    rst[0:2] = 1
    rst[cut_reset:cut_reset + 3] = 1
    valid = np.zeros(total_cycles, dtype=np.int64)
    first = np.zeros(total_cycles, dtype=np.int64)
    mode = rng.integers(0, 2, total_cycles)
    shift = rng.integers(0, 8, total_cycles)
    gain = rng.integers(0, 256, total_cycles)
    scale = rng.integers(0, 7, total_cycles)
    values = rng.integers(0, 1 << 16, (total_cycles, 4))
    weights = rng.integers(0, 256, (total_cycles, 4))
    out_valid = np.zeros(total_cycles, dtype=np.int64)
    out_phase = np.zeros(total_cycles, dtype=np.int64)
    out_s = np.zeros((total_cycles, 4), dtype=np.int64)
    out_center = np.zeros((total_cycles, 4), dtype=np.int64)

    schedule = list(zip(starts[:-1], passes)) + [(cut_start, passes[0]), (starts[-1], passes[1])]

    # Scale is read at the rounding stage, so it holds from in_first to the last output. Where a pass
    # starts before the one ahead has drained, the earlier pass keeps its scale until then.
    for start, entry in reversed(schedule):
        end = cut_reset if start == cut_start else start + PASS_CYCLES + latency
        scale[start:end] = entry[6]

    for start, (name, region_v, region_w, region_shift, region_gain, region_mode, region_scale) in schedule:
        flat_v = np.asarray(region_v).reshape(PASS_CYCLES, 4)
        flat_w = np.asarray(region_w).reshape(PASS_CYCLES, 4)
        span = slice(start, start + PASS_CYCLES)
        valid[span] = 1
        values[span] = flat_v & 0xFFFF
        weights[span] = flat_w
        first[start] = 1
        mode[start] = region_mode
        # the unit normalizes every beat, so the shift and the gain hold for the whole pass
        shift[span] = region_shift
        gain[span] = region_gain
        result = stencil.stencil_out(region_v, region_w, region_shift, region_gain, region_mode, region_scale)
        result = result.reshape(PASS_CYCLES, 4)
        # line n holds the outputs of cycle n + 1
        begin = start + latency - 1
        out_valid[begin:begin + PASS_CYCLES] = 1
        out_phase[begin:begin + PASS_CYCLES] = 1 if region_mode == stencil.PHASE else 0
        out_s[begin:begin + PASS_CYCLES] = result
        out_center[begin:begin + PASS_CYCLES] = flat_v & 0xFFFF
        if start == cut_start:
            # the source stops at the reset and the unit drops everything in flight
            valid[cut_reset:] = 0
            out_valid[cut_reset:] = 0

    with open(path, "w") as handle:
        for n in range(total_cycles):
            stimulus = (int(rst[n]) << 113) | (int(valid[n]) << 112) | (int(first[n]) << 111)
            stimulus |= (int(mode[n]) << 110) | (int(scale[n]) << 107) | (int(shift[n]) << 104) | (int(gain[n]) << 96)
            for j in range(4):
                stimulus |= int(values[n, j]) << (32 + 16 * j)
                stimulus |= int(weights[n, j]) << (8 * j)
            expected = int(out_phase[n]) << 185 | int(out_valid[n]) << 184
            for j in range(4):
                expected |= (int(out_s[n, j]) & 0x3FFFFFFF) << (64 + 30 * j)
                expected |= int(out_center[n, j]) << (16 * j)
            handle.write("%s %s\n" % (to_hex(stimulus, 114), to_hex(expected, 186)))
    return total_cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", type=pathlib.Path, default=REPO / "rtl")
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    passes = build_passes(rng)
    check_model(passes)
    latency = read_latency(args.rtl)
    cycles = write_vectors(args.output, passes, latency, rng)
    print("%d passes, %d cycles, latency %d" % (len(passes) + 2, cycles, latency))


if __name__ == "__main__":
    main()
