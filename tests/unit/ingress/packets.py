"""Beat lists for the ingress testbench, and the check of its cycle log against a packet parser."""

import argparse
import pathlib
import sys

import numpy as np

REPO = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO / "model"))

from unwrap_model import pair_minimums  # noqa: E402

PAIRS = 2048
TYPE_CONFIG = 1
TYPE_REGION = 2
RESET_LIMIT = 32
RESET_THRESHOLD = 0
READY_RISE = 6

KIND_BEAT = 0
KIND_CUT = 1
KIND_MARK = 2


# BEATS

def config(limit, threshold=0, last=True):
    return ((TYPE_CONFIG << 44) | ((limit & 0x3F) << 32) | (threshold & 0xFFFFFFFF), last)


def header(kind, last=False, junk=0):
    return (((kind & 0xF) << 44) | (junk & ((1 << 44) - 1)), last)


def pixel_beats(rng, count, weight_top=256, last_at=None):
    phases = rng.integers(0, 1 << 16, (count, 2))
    weights = rng.integers(0, weight_top, (count, 2))
    beats = []
    for b in range(count):
        data = int(phases[b, 0]) | (int(weights[b, 0]) << 16) | (int(phases[b, 1]) << 24) | (int(weights[b, 1]) << 40)
        beats.append((data, last_at is not None and b == last_at))
    return beats


def region(rng, length=PAIRS, last=True, weight_top=256):
    """A region header and its pixel beats, with in_last on beat length - 1 when last is set."""
    beats = [header(TYPE_REGION)]
    beats += pixel_beats(rng, length, weight_top, length - 1 if last else None)
    return beats


def junk(rng, count, last=True):
    beats = [(int(rng.integers(0, 1 << 48)), False) for _ in range(count)]
    if last:
        beats[-1] = (beats[-1][0], True)
    return beats


def build_segments(rng):
    """Each segment ends in a reset, except the last. Entries are (kind, delay, length, data, last)."""
    segments = []

    def plain(beats):
        return [(KIND_BEAT, 0, 0, data, last) for data, last in beats]

    # malformed packets and the held beat
    beats = [config(5, 0x12345678)]
    beats += region(rng)
    beats += [header(0, last=True)]
    beats += [header(15, junk=0xABCDE)] + junk(rng, 3)
    for limit in (0, 33, 63):
        beats += [config(limit, 0x1111 * limit), header(TYPE_REGION, last=True)]
    beats += [config(32, 0xFFFFFFFF, last=False), header(TYPE_REGION), (config(7)[0], False)] + junk(rng, 1)
    beats += [header(TYPE_REGION)] + pixel_beats(rng, 101, last_at=100)
    beats += [config(7, 0x77)]
    beats += [header(TYPE_REGION, last=True)]
    beats += region(rng)
    beats += region(rng, last=False)
    beats += [header(TYPE_REGION), config(9), (pixel_beats(rng, 1)[0][0], False)] + junk(rng, 2)
    beats += [header(TYPE_REGION)] + pixel_beats(rng, 2047, last_at=2046)
    beats += [header(TYPE_REGION, last=True)]
    beats += [config(0, 0x4444)]
    beats += [header(TYPE_REGION)] + pixel_beats(rng, 1, last_at=0)
    beats += [config(1, 0x10)]
    beats += region(rng, weight_top=16)
    small = region(rng, weight_top=8)
    data, last = small[-1]
    small[-1] = ((data & ~(0xFF << 40)) | (0xFF << 40), last)
    beats += small
    beats += [header(3, last=True)]
    beats += region(rng)

    # weight statistics at their limits: every weight 255, pairs of 0 and 255, and equal weights in a pair
    beats += [header(TYPE_REGION)] + [((255 << 40) | (255 << 16) | int(phase), False) for phase in range(PAIRS)]
    beats[-1] = (beats[-1][0], True)
    beats += [header(TYPE_REGION)]
    for b in range(PAIRS):
        weight = int(rng.integers(1, 256))
        pair = (0, weight) if b % 3 == 0 else (weight, 0) if b % 3 == 1 else (weight, weight)
        beats.append(((pair[1] << 40) | (pair[0] << 16), b == PAIRS - 1))
    # short regions after a large one, so that a missed clear shows
    beats += [header(TYPE_REGION)] + pixel_beats(rng, 700, last_at=699)
    beats += [header(TYPE_REGION, last=True)]
    beats += [header(TYPE_REGION)] + pixel_beats(rng, 3, weight_top=4, last_at=2)

    # then a reset whose first edge takes a pixel beat
    beats = plain(beats + [config(9, 0x99)] + region(rng))
    beats[-2048 + 500] = (KIND_CUT, 0, 9) + beats[-2048 + 500][3:]
    segments.append(beats)

    # reset whose first edge takes a region header
    beats = plain(region(rng))
    beats[0] = (KIND_CUT, 0, 8) + beats[0][3:]
    segments.append(beats)

    # reset whose first edge takes a configuration
    beats = plain([config(3, 0x33)] + region(rng, length=4))
    beats[0] = (KIND_CUT, 0, 10) + beats[0][3:]
    segments.append(beats)

    # reset while the status is outstanding
    segments.append(plain(region(rng)) + [(KIND_MARK, 3, 8, 0, False)])

    # reset while fill pixels run, its first edge taking the held beat
    beats = plain([header(TYPE_REGION)] + pixel_beats(rng, 11, last_at=10) + [config(4)])
    beats[-1] = (KIND_CUT, 0, 12) + beats[-1][3:]
    segments.append(beats)

    # reset while idle
    segments.append([(KIND_MARK, 20, 8, 0, False)])

    # reset in the middle of a discard
    segments.append(plain([header(9)] + junk(rng, 30, last=False)) + [(KIND_MARK, 5, 8, 0, False)])

    # a whole region after all of these
    segments.append(plain([config(2, 0x2020)] + region(rng)))
    return segments


def write_beats(path, segments):
    with open(path, "w") as handle:
        for number, segment in enumerate(segments):
            for kind, delay, length, data, last in segment:
                handle.write("%d %d %d %d %d %012x\n" % (kind, number, delay, length, int(last), data))


# REFERENCE PARSER

def parse(beats):
    """Events of a list of accepted beats, and the index of each region's last beat.

    Events: ('S', limit, threshold, statistics), ('P', phase0, weight0, phase1, weight1),
    ('E', statistics, short, long), ('F', unknown, rejected, long_config, statistics, short, long).
    The statistics are wmax and the pair minimums of the model, (sum, count, largest), of the region
    with its fill pixels, and are all 0 at the start.
    """
    events = []
    regions = []
    limit, threshold = RESET_LIMIT, RESET_THRESHOLD
    unknown = rejected = long_config = False
    i = 0
    n = len(beats)

    def discard(start):
        j = start
        while j < n and not beats[j][1]:
            j += 1
        return j + 1

    while i < n:
        data, last = beats[i]
        kind = data >> 44
        if kind == TYPE_CONFIG:
            value = (data >> 32) & 0x3F
            if 1 <= value <= 32:
                limit, threshold = value, data & 0xFFFFFFFF
            else:
                rejected = True
            if last:
                i += 1
            else:
                long_config = True
                i = discard(i + 1)
            continue
        if kind != TYPE_REGION:
            unknown = True
            i = i + 1 if last else discard(i + 1)
            continue

        events.append(("S", limit, threshold, (0, 0, 0, 0)))
        weights = []
        short = long = False
        end = i
        j = i + 1
        pairs = 0
        if last:
            short = True
        else:
            while j < n and pairs < PAIRS:
                pixel, pixel_last = beats[j]
                w0 = (pixel >> 16) & 0xFF
                w1 = (pixel >> 40) & 0xFF
                events.append(("P", pixel & 0xFFFF, w0, (pixel >> 24) & 0xFFFF, w1))
                weights += [w0, w1]
                end = j
                j += 1
                pairs += 1
                if pixel_last:
                    break
            if pairs == PAIRS:
                long = not beats[end][1]
            elif beats[end][1] and end > i:
                short = True
            else:
                # the beats ran out before the region ended: cut by a reset
                return events, regions
        while pairs < PAIRS:
            events.append(("P", 0, 0, 0, 0))
            weights += [0, 0]
            pairs += 1
        weights = np.array(weights, dtype=np.int64)
        statistics = (int(weights.max()),) + pair_minimums(weights)
        events.append(("E", statistics, int(short), int(long)))
        events.append(("F", int(unknown), int(rejected), int(long_config), statistics, int(short), int(long)))
        regions.append((end, short))
        unknown = rejected = long_config = False
        i = j
        if long:
            i = discard(j)
    return events, regions


# LOG CHECK

FIELDS = ("cycle", "ready", "rstn", "taken", "status", "start", "pix", "end", "phase0", "weight0", "phase1",
          "weight1", "wmax", "short", "long", "unknown", "rejected", "long_config", "limit", "threshold",
          "pair_sum", "pair_count", "pair_largest")
HEX_FIELDS = {"phase0", "weight0", "phase1", "weight1", "wmax", "threshold", "pair_sum", "pair_count",
              "pair_largest"}


def read_log(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            row = {}
            for name, word in zip(FIELDS, words):
                if "x" in word or "z" in word:
                    row[name] = None
                else:
                    row[name] = int(word, 16) if name in HEX_FIELDS else int(word)
            rows.append(row)
    return rows


def observed_events(rows):
    events = []
    for row in rows:
        statistics = (row["wmax"], row["pair_sum"], row["pair_count"], row["pair_largest"])
        if row["start"]:
            events.append(("S", row["limit"], row["threshold"], statistics))
        if row["pix"]:
            events.append(("P", row["phase0"], row["weight0"], row["phase1"], row["weight1"]))
        if row["end"]:
            events.append(("E", statistics, row["short"], row["long"]))
        if row["status"]:
            events.append(("F", row["unknown"], row["rejected"], row["long_config"], statistics, row["short"],
                           row["long"]))
    return events


def compare_events(name, observed, expected, complete, errors):
    limit = len(expected) if complete else min(len(observed), len(expected))
    if complete and len(observed) != len(expected):
        errors.append("%s: %d events, expected %d" % (name, len(observed), len(expected)))
    if not complete and len(observed) > len(expected):
        errors.append("%s: %d events after a reset, at most %d expected" % (name, len(observed), len(expected)))
    for k in range(min(limit, len(observed))):
        if observed[k] != expected[k]:
            errors.append("%s: event %d is %s, expected %s" % (name, k, observed[k], expected[k]))
            return


def check(beats_path, log_path):
    entries = []
    with open(beats_path) as handle:
        for line in handle:
            kind, segment, _, _, last, data = line.split()
            entries.append((int(kind), int(segment), int(data, 16), bool(int(last))))
    rows = read_log(log_path)
    errors = []

    # four-state runs: no control output may be unknown once the reset has reached the unit
    controls = ("ready", "start", "pix", "end", "short", "long", "unknown", "rejected", "long_config", "limit",
                "threshold")
    unknown_row = next((row for row in rows[5:] if any(row[name] is None for name in controls)), None)
    if unknown_row is not None:
        errors.append("cycle %d: a control output is unknown" % unknown_row["cycle"])

    # segments in time: from one reset release to the end of the next reset
    releases = [k for k in range(1, len(rows)) if rows[k]["rstn"] and not rows[k - 1]["rstn"]]
    if rows[0]["rstn"]:
        errors.append("log does not start in reset")
    resets = [k for k in range(1, len(rows)) if not rows[k]["rstn"] and rows[k - 1]["rstn"]]
    segment_count = 1 + max(segment for _, segment, _, _ in entries)
    if len(releases) != segment_count or len(resets) != segment_count - 1:
        errors.append("%d releases and %d resets for %d segments" % (len(releases), len(resets), segment_count))
        return errors, 0

    regions_checked = 0
    region_ends = []
    for s in range(segment_count):
        begin = releases[s]
        cut = resets[s] if s < len(resets) else len(rows) - 1
        end = releases[s + 1] if s + 1 < len(releases) else len(rows)
        window = rows[begin:end]
        name = "segment %d" % s

        # beats taken while rst_core_n was high; the one taken at the first reset edge is dropped
        taken = [(row["cycle"], row["taken"]) for row in window if row["taken"] >= 0 and row["rstn"]]
        for _, index in taken:
            if entries[index][1] != s:
                errors.append("%s: beat %d of segment %d taken" % (name, index, entries[index][1]))
        beats = [(entries[index][2], entries[index][3]) for _, index in taken]
        expected, regions = parse(beats)
        complete = s == segment_count - 1
        compare_events(name, observed_events(window), expected, complete, errors)
        regions_checked += sum(1 for event in expected if event[0] == "F")
        region_ends += [event for event in expected if event[0] == "E"]

        # in_ready after the release
        rise = next((k for k in range(begin, end) if rows[k]["ready"]), None)
        if rise is None or rise - begin > READY_RISE:
            errors.append("%s: in_ready rises %s cycles after the release" % (name, None if rise is None
                                                                                else rise - begin))
            continue
        if any(rows[k]["ready"] for k in range(cut + 1, end)):
            errors.append("%s: in_ready high during reset" % name)

        # in_ready windows: low from the region's last beat until the status
        status_cycles = [row["cycle"] for row in window if row["status"]]
        expected_ready = {k: 1 for k in range(rise, cut + 1)}
        previous_status = None
        for number, (last_beat, early) in enumerate(regions):
            taken_cycle = taken[last_beat][0]
            if early:
                parsed = taken_cycle + 1
                if previous_status is not None:
                    parsed = max(parsed, previous_status + 1)
                low_from = parsed + 1
            else:
                low_from = taken_cycle + 1
            low_to = status_cycles[number] if number < len(status_cycles) else cut
            for k in range(low_from, low_to + 1):
                expected_ready[k] = 0
            previous_status = low_to
        for k in range(rise, cut + 1):
            if rows[k]["ready"] != expected_ready[k]:
                errors.append("%s: in_ready %d in cycle %d, expected %d" % (name, rows[k]["ready"], k,
                                                                           expected_ready[k]))
                break
    if regions_checked == 0:
        errors.append("no region was checked")

    # weight statistics the regions must reach
    wanted = {
        "every pair at 255": lambda wmax, total, count, largest, short: total == PAIRS * 255,
        "zero minimums beside nonzero weights": lambda wmax, total, count, largest, short: 0 < count < PAIRS,
        "a short region with weights": lambda wmax, total, count, largest, short: short and count > 0,
        "a region of fill pixels only": lambda wmax, total, count, largest, short: short and wmax == 0,
    }
    for name, test in wanted.items():
        if not any(test(*event[1], event[2]) for event in region_ends):
            errors.append("no region has %s" % name)
    return errors, regions_checked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    generate = commands.add_parser("generate")
    generate.add_argument("--seed", type=int, default=1)
    generate.add_argument("output", type=pathlib.Path)
    verify = commands.add_parser("check")
    verify.add_argument("beats", type=pathlib.Path)
    verify.add_argument("log", type=pathlib.Path)
    args = parser.parse_args()

    if args.command == "generate":
        write_beats(args.output, build_segments(np.random.default_rng(args.seed)))
        return
    errors, regions = check(args.beats, args.log)
    for line in errors[:20]:
        print(line)
    if errors:
        print("FAIL unwrap_ingress: %d errors" % len(errors))
        sys.exit(1)
    print("PASS unwrap_ingress: %d regions" % regions)


if __name__ == "__main__":
    main()
