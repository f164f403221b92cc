"""Registers by unit and their distance to the nearest spare cluster, read from a final DEF."""
import argparse
import math
import re
from collections import defaultdict


def read_components(path):
    units = None
    components = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y = match.groups()
                    components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    if units is None or not components:
        raise SystemExit(f"{path}: no units or no components")
    return components


def unit_of(name):
    head = name.split(".")[0]
    if head.startswith("spare_"):
        return "spares"
    if head.startswith("g_lane"):
        return "lanes"
    if head.startswith("u_"):
        return head
    return "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--spares", help="spares.txt of flow/spares.tcl")
    args = parser.parse_args()

    components = read_components(args.def_file)
    clusters = []
    if args.spares:
        with open(args.spares) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                clusters.append((float(fields[3]), float(fields[4])))

    flops = defaultdict(list)
    for name, master, x, y in components:
        if master.startswith("SDFH"):
            flops[unit_of(name)].append((x, y))

    print(f"{'unit':<10} {'flops':>6} {'box_um2':>9} {'flops_per_1000um2':>18} {'worst_um':>9} {'p95_um':>7}")
    for unit in sorted(flops, key=lambda key: -len(flops[key])):
        points = flops[unit]
        xs = sorted(point[0] for point in points)
        ys = sorted(point[1] for point in points)
        low, high = int(0.05 * len(xs)), max(int(0.95 * len(xs)) - 1, 0)
        box = max((xs[high] - xs[low]) * (ys[high] - ys[low]), 1.0)
        worst = p95 = float("nan")
        if clusters:
            distances = sorted(min(abs(x - cx) + abs(y - cy) for cx, cy in clusters) for x, y in points)
            worst = distances[-1]
            p95 = distances[int(0.95 * (len(distances) - 1))]
        print(f"{unit:<10} {len(points):>6} {box:>9.0f} {1000 * len(points) / box:>18.1f} {worst:>9.1f} {p95:>7.1f}")


if __name__ == "__main__":
    main()
