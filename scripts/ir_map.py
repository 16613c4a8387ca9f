import argparse
import collections
import csv
import sys

from congestion_map import colour, read_layout
from place_picture import write_png

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_drops(path, supply, ground):
    """(x, y in um, drop in mV) for each cell terminal of a drop analysis's voltage file (OpenROAD's
    analyze_power_grid -voltage_file format). The drop is the supply less the voltage on a power net, the
    voltage itself on a ground net."""
    drops = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [field.strip() for field in next(reader, [])]
        if header[:len(COLUMNS)] != COLUMNS:
            raise ValueError(f"{path}: header {header} is not {COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise ValueError(f"{path}:{number}: unparsed line {row}")
            drops.append((x, y, 1000.0 * (volts if ground else supply - volts)))
    if not drops:
        raise ValueError(f"{path}: no terminal")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Draws a rail's static drop, worst per tile, over the macros and the keep-out, as a PNG.")
    parser.add_argument("voltage", help="voltage file of a drop analysis (NET.voltage.csv)")
    parser.add_argument("layout", help="regions.tsv written by flow/place.tcl")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=1.2, help="supply in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground net")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--tile", type=float, default=25.0, help="tile size in um")
    args = parser.parse_args()
    try:
        drops = read_drops(args.voltage, args.supply, args.ground)
    except (OSError, ValueError, StopIteration) as error:
        print(f"ir_map: {error}")
        return 1
    shapes = read_layout(args.layout)
    if not shapes["die"]:
        print(f"ir_map: {args.layout}: no die")
        return 1
    die = shapes["die"][0][1]
    tiles = collections.defaultdict(float)
    for x, y, drop in drops:
        key = (int(x // args.tile), int(y // args.tile))
        tiles[key] = max(tiles[key], drop)
    worst = max(drops, key=lambda item: item[2])
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(width * height * 3)
    top = max(tiles.values())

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
        fill((tx * args.tile, ty * args.tile, (tx + 1) * args.tile, (ty + 1) * args.tile), colour(max(value, 0.0), top))
    for _, box in shapes["keepout"]:
        fill(box, (120, 60, 90), outline=True)
    for _, box in shapes["macro"]:
        fill(box, (90, 90, 255), outline=True)
    write_png(args.png, width, height, pixels)
    print(f"{args.png}: {len(drops)} terminals, worst drop {worst[2]:.2f} mV "
          f"({100.0 * worst[2] / 1000.0 / args.supply:.3f}% of {args.supply:g} V) at ({worst[0]:.1f}, {worst[1]:.1f}) um; "
          f"colour scale 0 to {top:.2f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
