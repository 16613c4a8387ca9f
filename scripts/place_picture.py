import argparse
import struct
import sys
import zlib

# region kind: colour
COLOURS = {
    "north": (66, 135, 245),
    "south": (46, 184, 92),
    "corner": (240, 200, 40),
    "band": (190, 110, 230),
    "control": (255, 150, 0),
    "-": (235, 235, 235),
}
MACRO = (90, 90, 90)
KEEPOUT = (120, 60, 90)
EDGE = (255, 255, 255)
BACKGROUND = (0, 0, 0)


def kind(region):
    if region == "-":
        return "-"
    return region.rsplit("_", 1)[0] if region[-1].isdigit() else region


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws a placement's cells coloured by region, with the macros and the keep-out, as a PNG.")
    parser.add_argument("dump", help="regions.tsv written by flow/place.tcl")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()
    shapes = {"die": [], "keepout": [], "macro": [], "cell": [], "guide": []}
    with open(args.dump) as stream:
        stream.readline()
        for line in stream:
            kind_name, name, *box = line.rstrip("\n").split("\t")
            if kind_name in shapes:
                shapes[kind_name].append((name, tuple(int(value) for value in box)))
    if not shapes["die"] or not shapes["cell"]:
        print(f"{args.dump}: no die or cells")
        return 1
    die = shapes["die"][0][1]
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour, outline=False):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width - 1, int((box[2] - die[0]) * scale))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height - 1, int((die[3] - box[1]) * scale))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    for _, box in shapes["keepout"]:
        fill(box, KEEPOUT)
    for _, box in shapes["macro"]:
        fill(box, MACRO)
    for region, box in shapes["cell"]:
        fill(box, COLOURS.get(kind(region), COLOURS["-"]))
    for _, box in shapes["guide"]:
        fill(box, EDGE, outline=True)
    write_png(args.png, width, height, pixels)
    print(f"{args.png}: {width} x {height} pixels, {len(shapes['cell'])} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
