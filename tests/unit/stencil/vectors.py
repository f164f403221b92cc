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


def scalar_sum(values, weights, shift, mode):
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
                e = min(int(weights[i][j]) << shift, int(weights[ni][nj]) << shift) ** 2
                total[i][j] -= e * d
                total[ni][nj] += e * d
    return np.array(total, dtype=np.int64)


# REGIONS

def random_phase(rng):
    return rng.integers(0, 1 << 16, (SIZE, SIZE))


def random_plain(rng):
    return rng.integers(-32768, 32768, (SIZE, SIZE))


def normalized_weights(rng, shift):
    return rng.integers(0, 256 >> shift, (SIZE, SIZE))


def half_turn():
    """Checkerboard of 0 and half a turn at full weight: every edge has d = -32768."""
    rows, columns = np.indices((SIZE, SIZE))
    values = np.where((rows + columns) % 2 == 0, 0, 0x8000)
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


def build_passes(rng):
    passes = []
    for shift in range(8):
        passes.append(("phase normalized s=%d" % shift, random_phase(rng), normalized_weights(rng, shift),
                       shift, stencil.PHASE))
        passes.append(("plain normalized s=%d" % shift, random_plain(rng), normalized_weights(rng, shift),
                       shift, stencil.PLAIN))
    for shift in (0, 3, 7):
        weights = rng.integers(0, 256, (SIZE, SIZE))
        passes.append(("phase full weights s=%d" % shift, random_phase(rng), weights, shift, stencil.PHASE))
        weights = rng.integers(0, 256, (SIZE, SIZE))
        passes.append(("plain full weights s=%d" % shift, random_plain(rng), weights, shift, stencil.PLAIN))
    values, weights = half_turn()
    passes.append(("half turn", values, weights, 0, stencil.PHASE))
    values, weights = border_spikes(stencil.PHASE)
    passes.append(("phase border spikes", values, weights, 0, stencil.PHASE))
    values, weights = border_spikes(stencil.PLAIN)
    passes.append(("plain border spikes", values, weights, 0, stencil.PLAIN))
    for mode in (stencil.PHASE, stencil.PLAIN):
        values, weights = column_ramp(mode)
        passes.append(("column ramp mode %d" % mode, values, weights, 0, mode))
    values, weights = extreme_plain()
    passes.append(("plain extremes", values, weights, 0, stencil.PLAIN))
    constant = np.full((SIZE, SIZE), 12345)
    passes.append(("constant", constant, rng.integers(0, 256, (SIZE, SIZE)), 0, stencil.PHASE))
    passes.append(("zero weights", random_phase(rng), np.zeros((SIZE, SIZE), dtype=np.int64), 5, stencil.PHASE))
    return passes


def check_model(passes):
    """Properties of the model itself before it judges the RTL."""
    for name, values, weights, shift, mode in passes:
        if name in ("half turn", "column ramp mode 0", "plain border spikes"):
            fast = stencil.stencil_sum(values, weights, shift, mode)
            slow = scalar_sum(values, weights, shift, mode)
            if not np.array_equal(fast, slow):
                raise SystemExit("model and scalar reference differ on %s" % name)
        total = stencil.stencil_sum(values, weights, shift, mode)
        if total.sum() != 0:
            raise SystemExit("stencil sum of %s is %d, not 0" % (name, total.sum()))
        if name == "half turn" and not np.any(total):
            raise SystemExit("half turn case gives no terms")
        if name == "constant" and np.any(total):
            raise SystemExit("stencil of a constant is not 0")
        if name == "plain extremes" and np.abs(stencil.stencil_out(values, weights, shift, mode)).max() < 1 << 19:
            raise SystemExit("plain extremes leave the top bit of out_s unused")


# TIMELINE

def to_hex(value, bits):
    return format(int(value) & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


def write_vectors(path, passes, latency, rng):
    """One line per cycle: stimulus word, then the expected outputs after the edge.

    Stimulus {rst, in_valid, in_first, mode, wshift, in_v[3..0], in_w[3..0]}, 103 bits.
    Expected {out_valid, out_s[3..0], out_center[3..0]}, 149 bits.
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
    values = rng.integers(0, 1 << 16, (total_cycles, 4))
    weights = rng.integers(0, 256, (total_cycles, 4))
    out_valid = np.zeros(total_cycles, dtype=np.int64)
    out_s = np.zeros((total_cycles, 4), dtype=np.int64)
    out_center = np.zeros((total_cycles, 4), dtype=np.int64)

    schedule = list(zip(starts[:-1], passes)) + [(cut_start, passes[0]), (starts[-1], passes[1])]
    for start, (name, region_v, region_w, region_shift, region_mode) in schedule:
        flat_v = np.asarray(region_v).reshape(PASS_CYCLES, 4)
        flat_w = np.asarray(region_w).reshape(PASS_CYCLES, 4)
        span = slice(start, start + PASS_CYCLES)
        valid[span] = 1
        values[span] = flat_v & 0xFFFF
        weights[span] = flat_w
        first[start] = 1
        mode[start] = region_mode
        shift[start] = region_shift
        result = stencil.stencil_out(region_v, region_w, region_shift, region_mode).reshape(PASS_CYCLES, 4)
        # line n holds the outputs of cycle n + 1
        begin = start + latency - 1
        out_valid[begin:begin + PASS_CYCLES] = 1
        out_s[begin:begin + PASS_CYCLES] = result
        out_center[begin:begin + PASS_CYCLES] = flat_v & 0xFFFF
        if start == cut_start:
            # the source stops at the reset and the unit drops everything in flight
            valid[cut_reset:] = 0
            out_valid[cut_reset:] = 0

    with open(path, "w") as handle:
        for n in range(total_cycles):
            stimulus = (int(rst[n]) << 102) | (int(valid[n]) << 101) | (int(first[n]) << 100)
            stimulus |= (int(mode[n]) << 99) | (int(shift[n]) << 96)
            for j in range(4):
                stimulus |= int(values[n, j]) << (32 + 16 * j)
                stimulus |= int(weights[n, j]) << (8 * j)
            expected = int(out_valid[n]) << 148
            for j in range(4):
                expected |= (int(out_s[n, j]) & 0x1FFFFF) << (64 + 21 * j)
                expected |= int(out_center[n, j]) << (16 * j)
            handle.write("%s %s\n" % (to_hex(stimulus, 103), to_hex(expected, 149)))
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
