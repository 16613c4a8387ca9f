import argparse
import collections
import sys


def overlap(a, b):
    """Area of the intersection of two boxes (x0, y0, x1, y1)."""
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def read_dump(path):
    regions = collections.defaultdict(list)
    rows = []
    cells = []
    with open(path) as stream:
        header = stream.readline().split("\t")
        if header[0] != "region":
            raise SystemExit(f"{path}: not a region dump")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"{path}:{number}: {len(fields)} fields, 6 expected")
            kind, name, *box = fields
            box = tuple(int(value) for value in box)
            if kind == "guide":
                regions[name].append(box)
            elif kind == "row":
                rows.append(box)
            elif kind == "cell":
                cells.append((name, box))
            elif kind in ("die", "keepout", "macro"):
                pass
            else:
                raise SystemExit(f"{path}:{number}: unknown line kind {kind}")
    if not regions or not rows or not cells:
        raise SystemExit(f"{path}: no regions, rows or cells")
    return regions, rows, cells


def inside(box, boxes):
    """Whether the centre of a box lies in one of the boxes."""
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    return any(b[0] <= centre[0] < b[2] and b[1] <= centre[1] < b[3] for b in boxes)


def table(regions, rows, cells, dbu):
    """Per region: the cells that lie in its boxes and their area, its rows' area, and how many of
    the cells that the plan gives it lie outside it."""
    count = collections.Counter()
    area = collections.Counter()
    planned = collections.Counter()
    outside = collections.Counter()
    for intended, box in cells:
        cell_area = (box[2] - box[0]) * (box[3] - box[1])
        where = next((name for name, boxes in regions.items() if inside(box, boxes)), "(elsewhere)")
        count[where] += 1
        area[where] += cell_area
        if intended != "-":
            planned[intended] += 1
            if where != intended:
                outside[intended] += 1
    lines = []
    for name, boxes in regions.items():
        capacity = sum(overlap(box, row) for box in boxes for row in rows)
        lines.append((name, planned[name], count[name], area[name] / dbu**2, capacity / dbu**2, outside[name]))
    free_area = sum((row[2] - row[0]) * (row[3] - row[1]) for row in rows) / dbu**2
    boxed = sum(line[4] for line in lines)
    lines.append(("(elsewhere)", 0, count["(elsewhere)"], area["(elsewhere)"] / dbu**2, free_area - boxed, 0))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Per-region table of cells, cell area, row capacity and density from a placement's region dump.")
    parser.add_argument("dump", help="regions.tsv written by flow/place.tcl")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--limit", type=float, default=60.0, help="highest density in percent")
    parser.add_argument("--rst", help="write the table as reStructuredText here")
    parser.add_argument("--report-only", action="store_true",
                        help="report the densities without judging them (the plan's limit holds before the clock tree)")
    args = parser.parse_args()
    regions, rows, cells = read_dump(args.dump)
    lines = table(regions, rows, cells, args.dbu)
    rule = "================= ======= ======= ============= ============= ======== ========"
    rst = [rule, "region            planned placed  cell area um2 row area um2  density  outside", rule]
    worst = 0.0
    failed = []
    for name, planned, cells, cell_area, capacity, outside in sorted(lines):
        density = 100.0 * cell_area / capacity if capacity else 0.0
        shown = f"{density:>7.1f}%" if capacity else f"{'-':>8}"
        rst.append(f"{name:<17} {planned:>7,} {cells:>7,} {cell_area:>13,.0f} {capacity:>13,.0f} {shown} {outside:>8,}")
        if capacity:
            worst = max(worst, density)
            if density > args.limit:
                failed.append(f"{name} at {density:.1f}%")
    total_cells = sum(line[2] for line in lines)
    total_area = sum(line[3] for line in lines)
    total_capacity = sum(line[4] for line in lines)
    rst.append(rule)
    rst.append(f"{'total':<17} {'':>7} {total_cells:>7,} {total_area:>13,.0f} {total_capacity:>13,.0f} "
               f"{100.0 * total_area / total_capacity:>7.1f}% {'':>8}")
    rst.append(rule)
    text = "\n".join(rst) + "\n"
    text += ("\nplanned: cells that the plan gives the region; placed: cells whose centre lies in its boxes, "
             "added cells (ties, buffers) included; density: their area over the rows' area in the boxes; "
             "outside: planned cells placed elsewhere.\n")
    print(text, end="")
    if args.rst:
        with open(args.rst, "w") as stream:
            stream.write(text)
    if args.report_only:
        over = f"; over {args.limit:.0f}%: " + "; ".join(failed) if failed else ""
        print(f"REPORTED, not judged: densest region {worst:.1f}%{over}")
        return 0
    if failed:
        print("FAIL: " + "; ".join(failed))
        return 1
    print(f"PASS: densest region {worst:.1f}% (limit {args.limit:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
