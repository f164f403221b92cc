"""Cycle-by-cycle vectors for unwrap_dct from model/dct.py.

Each line holds the inputs of one clock edge (rst, mode, shift, fine_on,
fine_line, fine_odd, in_valid, in_first, in_data) and the outputs expected
after it (out_valid, out_first, whether out_data is checked, out_data). Test
lines are drawn in natural order and enter the engine in its slot order:
samples in Gray-code order, and coefficients even ones first. A DCT-III line
with fine_on is a column l of pass C, and fine_line then carries the fine bits
that its result keeps and fine_odd the low bit of l. One with fine_on low is a
line of pass D.
"""

import argparse
import math
import pathlib
import random
import re
import sys

REPO = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO / "model"))

import dct  # noqa: E402
import eigen  # noqa: E402

SIZE = dct.SIZE
LOW = -(1 << 15)
HIGH = (1 << 15) - 1
EQUALIZE = 7  # in_first to the cycle that fine_line and fine_odd are read in
PAIR_COLUMNS = (0, 1)  # columns in which coefficient 1 - l carries no fine bits
PAIR_LINES = 10  # lines of each that the exception must change
FINE_VALUES = range(dct.OUT_FINE_MAX + 1)  # fine bits a column's result keeps
COLUMNS = {fine: [l for l in range(SIZE) if eigen.column_fine_bits(l) == fine] for fine in FINE_VALUES}


def package_constants(rtl):
    """DCT_LATENCY from the package, after checking its formats against the model."""
    text = (pathlib.Path(rtl) / "unwrap_dct_pkg.sv").read_text()
    values = {}
    for name in ("DCT_LATENCY", "DCT_WIDTH", "DCT_FRACTION_II", "DCT_FRACTION_III"):
        match = re.search(rf"\b{name}\s*=\s*(\d+)\s*;", text)
        if not match:
            sys.exit(f"cannot read {name} from unwrap_dct_pkg.sv")
        values[name] = int(match.group(1))
    model = (dct.DATA_BITS, *dct.FRACTION_BITS)
    package = (values["DCT_WIDTH"], values["DCT_FRACTION_II"], values["DCT_FRACTION_III"])
    if package != model:
        sys.exit(f"unwrap_dct_pkg.sv formats {package} differ from model/dct.py {model}")
    return values["DCT_LATENCY"]


# LINES

def clip(value):
    return max(LOW, min(HIGH, int(value)))


def random_lines(rng, count, amplitude):
    return [[rng.randint(-amplitude - 1, amplitude) for _ in range(SIZE)] for _ in range(count)]


def result_lines(mode, count, seed, amplitude):
    """Lines whose exact result at the pass shift is random within +-amplitude."""
    lines = dct.result_lines(mode, count, seed, dct.PASS_SHIFTS[mode], amplitude)
    return [[int(v) for v in line] for line in lines]


def directed_lines(mode):
    """Impulses, full scale, alternating, constant and worst-case sign patterns."""
    lines = []
    for position in range(SIZE):
        line = [0] * SIZE
        line[position] = HIGH if position % 2 == 0 else LOW
        lines.append(line)
    for position in (0, 1, 31, 32, 63):
        line = [0] * SIZE
        line[position] = 1000
        lines.append(line)
    lines.append([HIGH] * SIZE)
    lines.append([LOW] * SIZE)
    lines.append([HIGH if n % 2 == 0 else LOW for n in range(SIZE)])
    lines.append([LOW if n % 2 == 0 else HIGH for n in range(SIZE)])
    lines.append([HIGH if (n // 2) % 2 == 0 else LOW for n in range(SIZE)])
    lines.append([500] * SIZE)
    lines.append([-1] * SIZE)
    lines.append([0] * SIZE)
    # Signs of one cosine row: the largest value that row can reach.
    for k in range(SIZE):
        if mode == 0:
            row = [math.cos(math.pi * (2 * n + 1) * k / (2 * SIZE)) for n in range(SIZE)]
        else:
            row = [math.cos(math.pi * (2 * k + 1) * n / (2 * SIZE)) for n in range(SIZE)]
        lines.append([HIGH if value >= 0 else LOW for value in row])
    # One basis function of the other transform, a single peak after this one.
    for k in (0, 1, 5, 31, 32, 63):
        lines.append([clip(round(20000 * math.cos(math.pi * (2 * n + 1) * k / (2 * SIZE)))) for n in range(SIZE)])
    return lines


def test_lines(rng, mode, seed):
    """Lines of one mode: at least 200 random ones, plus the directed set."""
    lines = random_lines(rng, 120, HIGH)
    lines += random_lines(rng, 40, 512)
    lines += result_lines(mode, 60, seed + mode, HIGH)
    lines += result_lines(mode, 60, seed + mode + 2, 4096)
    lines += directed_lines(mode)
    rng.shuffle(lines)
    return lines


# PASSES

def fine_sequence(length, rng):
    """Result fine bits of consecutive lines, which hold every ordered pair of values 0 to 4 once in a cycle."""
    count = len(FINE_VALUES)
    cycle = []

    # de Bruijn order of the pairs
    def extend(prefix, used):
        if len(cycle) == count * count:
            return True
        for value in FINE_VALUES:
            pair = (prefix, value)
            if pair not in used:
                used.add(pair)
                cycle.append(value)
                if extend(value, used):
                    return True
                used.discard(pair)
                cycle.pop()
        return False

    extend(0, set())
    start = rng.randrange(len(cycle))
    rotated = cycle[start:] + cycle[:start]
    return [rotated[index % len(rotated)] for index in range(length)]


def columns_of(fines, rng):
    """A column index for each line, drawn from those whose result keeps its fine bits."""
    return [rng.choice(COLUMNS[fine]) for fine in fines]


def lane_columns(lane):
    """Coefficient index l of the 16 column lines that pass C gives one lane."""
    columns = []
    for line in range(16):
        position = 4 * line + lane
        columns.append(2 * (position % 32) + position // 32)
    return columns


def by_index(stream, shift, column):
    """A pass C line as it would leave with fine_entry(max(k, l)) for every coefficient, exception or not."""
    natural = [0] * SIZE
    for slot, k in enumerate(dct.coef_order()):
        natural[k] = stream[slot]
    fine = [eigen.FINE_BY_INDEX[max(k, column)] for k in range(SIZE)]
    result = dct.dct3(natural, shift, fine, eigen.column_fine_bits(column))
    return [result[n] for n in dct.sample_order()]


class Coverage:
    """Saturations that the model makes on the lines of each kind."""

    KINDS = ("DCT-II", "pass C", "pass D")

    def __init__(self):
        self.internal = dict.fromkeys(self.KINDS, 0)
        self.output = dict.fromkeys(self.KINDS, 0)
        self.kind = None
        self.saturate = dct.saturate
        self.sat16 = dct.sat16
        dct.saturate = self.count_internal
        dct.sat16 = self.count_output

    def count_internal(self, value):
        if self.kind and not dct.DATA_MIN <= value <= dct.DATA_MAX:
            self.internal[self.kind] += 1
        return self.saturate(value)

    def count_output(self, value):
        if self.kind and not LOW <= value <= HIGH:
            self.output[self.kind] += 1
        return self.sat16(value)

    def engine(self, line, mode, shift, column):
        self.kind = "DCT-II" if mode == 0 else "pass D" if column is None else "pass C"
        return dct.engine(line, mode, shift, column)

    def check(self):
        # No DCT-II line can saturate an internal value. Its largest node gain, 115.5, keeps every node below
        # 0.91 of the range.
        for kind in self.KINDS:
            if kind != "DCT-II" and self.internal[kind] == 0:
                sys.exit(f"no {kind} line saturates a {dct.DATA_BITS}-bit internal value")
            if self.output[kind] == 0:
                sys.exit(f"no {kind} line saturates its 16-bit output")


class Schedule:
    def __init__(self, latency, rng):
        self.latency = latency
        self.rng = rng
        self.order = (dct.sample_order(), dct.coef_order())  # by mode
        self.inputs = []      # rst, mode, shift, fine_on, valid, first, data
        self.fine_drive = {}  # cycle -> (fine_line, fine_odd), random where absent
        self.expected = {}    # cycle -> (first, data)
        self.resets = []
        self.fine_lines = {}  # result fine bits -> DCT-III lines run with fine_on
        self.plain_lines = 0  # DCT-III lines run with fine_on low
        self.pair_lines = dict.fromkeys(PAIR_COLUMNS, 0)  # lines of columns 0 and 1 that the exception changes
        self.coverage = Coverage()

    def idle(self, cycles, mode, shift, fine_on=0, reset=False):
        for _ in range(cycles):
            if reset:
                self.resets.append(len(self.inputs))
            self.inputs.append((int(reset), mode, shift, fine_on, 0, 0, 0))

    def drive_fine(self, starts, columns, strict):
        """fine_line and fine_odd of each line, as the lane gives them, or in strict form only in the cycle
        they are read.

        The lane moves to the next line the cycle after its in_first, and holds the first line's values
        from before the pass. The strict form drives different values in the cycles either side.
        """
        for index, (start, column) in enumerate(zip(starts, columns)):
            fine, odd = eigen.column_fine_bits(column), column % 2
            if strict:
                read = start + EQUALIZE
                self.fine_drive[read] = (fine, odd)
                for near in (read - 1, read + 1):
                    self.fine_drive[near] = ((fine + self.rng.randint(1, 7)) % 8, 1 - odd)
            else:
                first = start - 4 if index == 0 else start + 1
                for cycle in range(first, start + SIZE + 1):
                    self.fine_drive[cycle] = (fine, odd)

    def run_pass(self, lines, mode, shift, fine_on=0, columns=None, strict=False, reset_after=None):
        """Lines back to back, with the column index of each. With reset_after, rst rises after that many cycles."""
        if columns is None:
            columns = [self.rng.randrange(SIZE) for _ in lines]
        fines = [eigen.column_fine_bits(column) for column in columns]
        starts = [len(self.inputs) + SIZE * index for index in range(len(lines))]
        self.drive_fine(starts, columns, strict)
        for index, line in enumerate(lines):
            stream = [line[position] for position in self.order[mode]]
            column = columns[index] if fine_on else None
            # a reset pass leaves no result to check, so it does not count
            engine = dct.engine if reset_after is not None else self.coverage.engine
            results = engine(stream, mode, shift, column)
            for slot in range(SIZE):
                if reset_after is not None and index * SIZE + slot == reset_after:
                    return
                cycle = len(self.inputs)
                self.inputs.append((0, mode, shift, fine_on, 1, int(slot == 0), stream[slot] & 0xFFFF))
                self.expected[cycle + self.latency] = (int(slot == 0), results[slot])
            if mode == 1 and fine_on:
                self.fine_lines[fines[index]] = self.fine_lines.get(fines[index], 0) + 1
                self.coverage.kind = None
                if column in PAIR_COLUMNS and line[0] and line[1] and results != by_index(stream, shift, column):
                    self.pair_lines[column] += 1
            elif mode == 1:
                self.plain_lines += 1

    def rows(self):
        # An output is due only if no reset edge falls between its input and it.
        for reset in self.resets:
            for cycle in list(self.expected):
                if cycle - self.latency <= reset < cycle:
                    del self.expected[cycle]
        total = max(len(self.inputs), max(self.expected) + 1 if self.expected else 0) + 8
        for cycle in range(total):
            stimulus = self.inputs[cycle] if cycle < len(self.inputs) else (0, 0, 0, 0, 0, 0, 0)
            fine = self.fine_drive.get(cycle, (self.rng.randint(0, 7), self.rng.randint(0, 1)))
            stimulus = stimulus[:4] + fine + stimulus[4:]
            if cycle + 1 in self.expected:
                first, data = self.expected[cycle + 1]
                expected = (1, first, 1, data & 0xFFFF)
            else:
                expected = (0, 0, 0, 0)
            yield stimulus + expected


def build(seed, latency):
    rng = random.Random(seed)
    schedule = Schedule(latency, rng)
    schedule.idle(4, 0, 0, reset=True)
    schedule.idle(3, 0, 0)

    # DCT-II at the shifts of passes A and B and at 0, DCT-III mostly at the shift of passes C and D
    plan = []
    for mode, shifts in ((0, (4, 2, 0)), (1, (0, 0, 3))):
        lines = test_lines(rng, mode, seed)
        third = len(lines) // 3
        for part, shift in enumerate(shifts):
            plan.append((mode, shift, lines[part * third:(part + 1) * third if part < 2 else len(lines)]))
        plan.append((mode, rng.choice((1, 5, 6, 7)), random_lines(rng, 24, HIGH)))
    rng.shuffle(plan)

    # DCT-III groups mostly with fine bits, DCT-II groups with fine_on at random, which they ignore
    fines = fine_sequence(4000, rng)
    lines_run = {0: 0, 1: 0}
    for mode, shift, lines in plan:
        while lines:
            count = rng.randint(1, 16)
            group, lines = lines[:count], lines[count:]
            fine_on = int(rng.random() < (0.7 if mode == 1 else 0.5))
            group_fines, fines = fines[:count], fines[count:]
            schedule.run_pass(group, mode, shift, fine_on, columns_of(group_fines, rng), strict=rng.random() < 0.4)
            lines_run[mode] += len(group)
            # Flush, sometimes at exactly the latency
            gap = latency if rng.random() < 0.3 else latency + rng.randint(1, 80)
            schedule.idle(gap, mode, shift, fine_on)

    # Every pair of fine values on back-to-back lines, with the value read in one cycle only
    for shift in (0, 3):
        schedule.run_pass(random_lines(rng, 26, HIGH), 1, shift, 1, columns_of(fine_sequence(26, rng), rng),
                          strict=True)
        schedule.idle(latency, 1, shift, 1)
        lines_run[1] += 26

    # The lines of pass C of each lane
    for lane in range(4):
        schedule.run_pass(result_lines(1, 16, seed + 10 + lane, 8192), 1, 0, 1, lane_columns(lane))
        schedule.idle(latency + rng.randint(0, 20), 1, 0, 1)
        lines_run[1] += 16

    # Reset in mid-traffic, then a pass in the first cycle after it
    schedule.run_pass(random_lines(rng, 3, HIGH), 1, 0, 1, reset_after=100)
    schedule.idle(2, 1, 0, 1, reset=True)
    schedule.run_pass(random_lines(rng, 2, HIGH), 0, 3)
    schedule.idle(latency + 5, 0, 3)

    # every fine value, and fine_on low, on full DCT-III lines
    for fine in FINE_VALUES:
        if schedule.fine_lines.get(fine, 0) < 20:
            sys.exit(f"only {schedule.fine_lines.get(fine, 0)} DCT-III lines with {fine} fine bits")
    if schedule.plain_lines < 20:
        sys.exit(f"only {schedule.plain_lines} DCT-III lines with fine_on low")
    for column, count in schedule.pair_lines.items():
        if count < PAIR_LINES:
            sys.exit(f"only {count} lines of column {column} that its fine bits exception changes")
    schedule.coverage.check()
    return schedule, lines_run


def write(path, rows):
    with open(path, "w") as file:
        for row in rows:
            (rst, mode, shift, fine_on, fine_line, fine_odd, valid, first, data,
             out_valid, out_first, checked, out_data) = row
            file.write(f"{rst} {mode} {shift} {fine_on} {fine_line} {fine_odd} {valid} {first} {data:04x} "
                       f"{out_valid} {out_first} {checked} {out_data:04x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", default=str(REPO / "rtl"))
    parser.add_argument("--corrupt", action="store_true",
                        help="change one expected sample, for a run that must fail")
    parser.add_argument("output")
    args = parser.parse_args()

    latency = package_constants(args.rtl)
    schedule, lines_run = build(args.seed, latency)
    rows = list(schedule.rows())
    if args.corrupt:
        for index, row in enumerate(rows):
            if row[11] and row[10]:
                rows[index] = row[:12] + ((row[12] + 1) & 0xFFFF,)
                break
    write(args.output, rows)
    fine = ", ".join(f"{schedule.fine_lines[value]} at fine {value}" for value in FINE_VALUES)
    coverage = schedule.coverage
    saturated = ", ".join(f"{kind} {coverage.internal[kind]} and {coverage.output[kind]}" for kind in coverage.KINDS)
    print(f"{len(rows)} cycles, {lines_run[0]} DCT-II and {lines_run[1]} DCT-III lines ({fine}, "
          f"{schedule.plain_lines} without), latency {latency}")
    print(f"internal and output saturations: {saturated}")
    pairs = ", ".join(f"{count} in column {column}" for column, count in schedule.pair_lines.items())
    print(f"lines that the fine bits exception changes: {pairs}")


if __name__ == "__main__":
    main()
