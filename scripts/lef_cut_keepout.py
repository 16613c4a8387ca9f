#!/usr/bin/env python3
"""Cuts the obstructions of a block's LEF abstract around the keep-out.

OpenROAD's write_abstract_lef -bloat_occupied_layers obstructs the whole block on every layer that
the block uses, the keep-out included. This script copies the abstract line for line and replaces
each OBS rectangle by its parts outside the keep-out (at most four: south, north, west and east of
it), so that the keep-out stays free on every layer for the top level's routing. Pins are copied
as they are. The keep-out comes from a file with a line 'keepout_um X0 Y0 X1 Y1' (the floorplan's
report, or the one that flow/views.tcl writes from the database).

Usage: lef_cut_keepout.py ABSTRACT.lef KEEPOUT.txt OUT.lef
Exit status 0 on success, 2 when a file is missing or a line inside OBS is not understood.
"""

import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+\S+\s*;\s*$")


class CutError(Exception):
    pass


def read_keepout(path):
    """The keep-out box (x0, y0, x1, y1) in um from the one 'keepout_um' line of the file."""
    boxes = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if fields and fields[0] == "keepout_um":
            if len(fields) != 5:
                raise CutError(f"{path}:{number}: 'keepout_um' needs four figures: {line.strip()}")
            try:
                boxes.append(tuple(Decimal(value) for value in fields[1:]))
            except InvalidOperation:
                raise CutError(f"{path}:{number}: not a number in: {line.strip()}")
    if len(boxes) != 1:
        raise CutError(f"{path}: {len(boxes)} 'keepout_um' lines, one expected")
    x0, y0, x1, y1 = boxes[0]
    if not (x0 < x1 and y0 < y1):
        raise CutError(f"{path}: empty keep-out {boxes[0]}")
    return boxes[0]


def cut(box, keepout):
    """The parts of box outside keepout, as boxes; box itself when they do not overlap."""
    x0, y0, x1, y1 = box
    kx0, ky0, kx1, ky1 = keepout
    if kx1 <= x0 or kx0 >= x1 or ky1 <= y0 or ky0 >= y1:
        return [box]
    parts = []
    if y0 < ky0:
        parts.append((x0, y0, x1, ky0))
    if ky1 < y1:
        parts.append((x0, ky1, x1, y1))
    band_y0 = max(y0, ky0)
    band_y1 = min(y1, ky1)
    if x0 < kx0:
        parts.append((x0, band_y0, kx0, band_y1))
    if kx1 < x1:
        parts.append((kx1, band_y0, x1, band_y1))
    return parts


def text(value):
    """A LEF figure without trailing zeros: 1315.440 -> 1315.44, 0.000 -> 0."""
    shown = format(value.normalize(), "f")
    return "0" if shown in ("-0", "") else shown


def cut_lef(lines, keepout):
    """The abstract's lines with every OBS rectangle cut around the keep-out, and counts."""
    out = []
    in_obs = False
    obs_sections = 0
    rects_in = 0
    rects_out = 0
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not in_obs:
            if stripped == "OBS":
                in_obs = True
                obs_sections += 1
            out.append(line)
            continue
        if stripped == "END":
            in_obs = False
            out.append(line)
            continue
        if LAYER.match(line):
            out.append(line)
            continue
        match = RECT.match(line)
        if not match:
            raise CutError(f"line {number}: not understood inside OBS: {stripped}")
        indent = match.group(1)
        try:
            box = tuple(Decimal(value) for value in match.groups()[1:])
        except InvalidOperation:
            raise CutError(f"line {number}: not a number in: {stripped}")
        rects_in += 1
        for part in cut(box, keepout):
            out.append(f"{indent}RECT  {' '.join(text(value) for value in part)} ;")
            rects_out += 1
    if in_obs:
        raise CutError("the OBS section has no END")
    if obs_sections != 1:
        raise CutError(f"{obs_sections} OBS sections, one expected")
    return out, rects_in, rects_out


def main(argv):
    if len(argv) != 4:
        print(__doc__.strip().splitlines()[-2], file=sys.stderr)
        return 2
    abstract, keepout_file, out_file = argv[1:]
    try:
        keepout = read_keepout(keepout_file)
        lines = Path(abstract).read_text().splitlines()
        out, rects_in, rects_out = cut_lef(lines, keepout)
    except (CutError, OSError) as error:
        print(f"lef_cut_keepout: FAIL: {error}")
        return 2
    note = ("# Written by scripts/lef_cut_keepout.py from {}: OBS rectangles cut around the keep-out "
            "x {} to {} um, y {} to {} um.".format(Path(abstract).name, *(text(keepout[i]) for i in (0, 2, 1, 3))))
    Path(out_file).write_text("\n".join([note] + out) + "\n")
    print(f"lef_cut_keepout: {rects_in} OBS rectangles in, {rects_out} out, keep-out "
          f"x {text(keepout[0])} to {text(keepout[2])} um, y {text(keepout[1])} to {text(keepout[3])} um: {out_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
