"""Per-column mean of the global router's tile usage over a box, from scripts/grt_capacity.tcl's output.

Usage: grt_capacity.py CSV X0 Y0 X1 Y1 [--tile 7.2]   (box in um; tiles counted from the die's origin)
Prints, for Metal4 and Metal5, the mean usage of each tile column whose tiles lie inside the box.
Not part of the flow: runs/closure_grt_capacity.rst records its use."""
import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("csv")
    parser.add_argument("box", nargs=4, type=float)
    parser.add_argument("--tile", type=float, default=7.2, help="tile size in um")
    args = parser.parse_args()
    x0, y0, x1, y1 = args.box
    sums = collections.defaultdict(float)
    counts = collections.defaultdict(int)
    capacity = {}
    with open(args.csv) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.strip().split(",")
            if len(fields) != 5:
                sys.exit(f"{args.csv}:{number}: {len(fields)} fields, 5 expected")
            layer, i, j, cap, use = fields[0], int(fields[1]), int(fields[2]), float(fields[3]), float(fields[4])
            if i * args.tile < x0 or (i + 1) * args.tile > x1 or j * args.tile < y0 or (j + 1) * args.tile > y1:
                continue
            sums[(layer, i)] += use
            counts[(layer, i)] += 1
            capacity[layer] = cap
    if not counts:
        sys.exit(f"{args.csv}: no tile inside the box")
    for layer in ("Metal4", "Metal5"):
        columns = sorted(i for (name, i) in counts if name == layer)
        if not columns:
            sys.exit(f"{args.csv}: no {layer} tile inside the box")
        means = " ".join(f"{sums[(layer, i)] / counts[(layer, i)]:.1f}" for i in columns)
        print(f"{layer} capacity {capacity[layer]:.0f}, columns {columns[0]} to {columns[-1]}: {means}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
