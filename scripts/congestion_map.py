import argparse
import collections
import re
import sys

from place_picture import write_png

BBOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
OVERFLOW = re.compile(r"overflow:(\d+)")


def read_overflow(path, markers=False):
    """(x0, y0, x1, y1 in um, overflow) for each congested global-routing cell edge; with markers, each
    violation of a detailed-routing report counts one."""
    found = []
    overflow = None
    with open(path) as stream:
        for line in stream:
            match = OVERFLOW.search(line)
            if match:
                overflow = int(match.group(1))
                continue
            match = BBOX.search(line)
            if match and markers:
                found.append((*(float(value) for value in match.groups()), 1))
            elif match and overflow is not None:
                found.append((*(float(value) for value in match.groups()), overflow))
                overflow = None
    return found


def read_layout(path):
    shapes = collections.defaultdict(list)
    with open(path) as stream:
        stream.readline()
        for line in stream:
            kind, name, *box = line.rstrip("\n").split("\t")
            if kind in ("die", "keepout", "macro", "guide"):
                shapes[kind].append((name, tuple(int(value) / 1000.0 for value in box)))
    return shapes


def colour(value, top):
    """Black through red to yellow."""
    level = min(1.0, value / top) if top else 0.0
    return (int(255 * min(1.0, 2 * level)), int(255 * max(0.0, 2 * level - 1)), 0)


def main():
    parser = argparse.ArgumentParser(description="Draws the global router's overflow as a heat map over the macros and the keep-out, as a PNG, and sums it by region.")
    parser.add_argument("congestion", help="global_route -congestion_report_file output")
    parser.add_argument("layout", help="regions.tsv written by flow/place.tcl")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--tile", type=float, default=25.0, help="tile size in um")
    parser.add_argument("--markers", action="store_true", help="the report is detailed_route -output_drc output")
    args = parser.parse_args()
    edges = read_overflow(args.congestion, args.markers)
    shapes = read_layout(args.layout)
    if not shapes["die"]:
        print(f"{args.layout}: no die")
        return 1
    die = shapes["die"][0][1]
    tiles = collections.Counter()
    regions = collections.Counter()
    for x0, y0, x1, y1, overflow in edges:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        tiles[(int(x // args.tile), int(y // args.tile))] += overflow
        where = "(elsewhere)"
        for name, box in shapes["guide"]:
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                where = name
                break
        else:
            for name, box in shapes["macro"]:
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                    where = "(over macros)"
                    break
        regions[where] += overflow
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(width * height * 3)
    top = max(tiles.values()) if tiles else 0

    def fill(box, rgb, outline=False):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width - 1, int((box[2] - die[0]) * scale))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height - 1, int((die[3] - box[1]) * scale))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(rgb)

    for (tx, ty), value in tiles.items():
        fill((tx * args.tile, ty * args.tile, (tx + 1) * args.tile, (ty + 1) * args.tile), colour(value, top))
    for _, box in shapes["keepout"]:
        fill(box, (120, 60, 90), outline=True)
    for _, box in shapes["macro"]:
        fill(box, (90, 90, 255), outline=True)
    write_png(args.png, width, height, pixels)
    total = sum(regions.values())
    if args.markers:
        print(f"{args.png}: {total} markers, densest {args.tile:g} um tile {top}")
    else:
        print(f"{args.png}: {len(edges)} congested edges, overflow {total}, densest {args.tile:g} um tile {top}")
    for name, value in regions.most_common():
        print(f"{name:<17} {value:>8} {100.0 * value / total if total else 0:6.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
