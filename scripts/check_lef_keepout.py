#!/usr/bin/env python3
"""Checks a block's LEF abstract against its keep-out.

Fails when an obstruction or a pin shape enters the keep-out (overlaps it with some area, on any
layer), when a pin shape lies off the block's edges, when an obstructed layer does not cover the
whole block less the keep-out, when a layer named with --layers has no obstruction, or when a
supply pin named with --supply has another use, layer or number of shapes. The keep-out comes from
a file with a line 'keepout_um X0 Y0 X1 Y1' (the floorplan's report build/pnr/reports/floorplan.txt).

The reader knows the statements that OpenROAD's write_abstract_lef writes and no others: any
other line inside MACRO, PIN, PORT or OBS (a POLYGON, a VIA, a MASK, an antenna figure) stops the
check, which then fails.

Usage: check_lef_keepout.py LEF KEEPOUT [--layers L1,L2,...] [--supply NAME:USE:COUNT:LAYER ...]
Exit status 0 when every item passes, 1 when one fails, 2 when the LEF or the keep-out cannot be read.
"""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path


class Unreadable(Exception):
    pass


NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
HEADER = [
    re.compile(r"VERSION\s+\S+\s*;"),
    re.compile(r'BUSBITCHARS\s+"\S\S"\s*;'),
    re.compile(r'DIVIDERCHAR\s+"\S"\s*;'),
    re.compile(r"NAMESCASESENSITIVE\s+(ON|OFF)\s*;"),
]
RECT = re.compile(rf"RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;")
LAYER = re.compile(r"LAYER\s+(\S+)\s*;")


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{where}: not a number: {text}")


def read_keepout(path):
    boxes = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"keep-out file: {error}")
    for index, line in enumerate(lines, 1):
        fields = line.split()
        if fields and fields[0] == "keepout_um":
            if len(fields) != 5:
                raise Unreadable(f"{path}:{index}: 'keepout_um' needs four figures")
            boxes.append(tuple(number(value, f"{path}:{index}") for value in fields[1:]))
    if len(boxes) != 1:
        raise Unreadable(f"{path}: {len(boxes)} 'keepout_um' lines, one expected")
    box = boxes[0]
    if not (box[0] < box[2] and box[1] < box[3]):
        raise Unreadable(f"{path}: empty keep-out {box}")
    return box


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}  # name -> {"direction", "use", "shapes": [(layer, box)], "ports"}
        self.obs = []  # (layer, box)
        self.obs_sections = 0


def parse_lef(path):
    """The one MACRO of the LEF, read line by line; any line it does not know raises Unreadable."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"LEF: {error}")
    macros = []
    state = "header"
    macro = pin = None
    layer = None
    for index, raw in enumerate(lines, 1):
        line = raw.strip()
        where = f"{path}:{index}"
        if not line or line.startswith("#"):
            continue

        def unknown():
            raise Unreadable(f"{where}: not understood in {state.upper()}: {line}")

        if state == "header":
            if any(pattern.fullmatch(line) for pattern in HEADER):
                continue
            if line == "UNITS":
                state = "units"
            elif line == "END LIBRARY":
                state = "done"
            elif re.fullmatch(r"MACRO\s+\S+", line):
                macro = Macro(line.split()[1])
                macros.append(macro)
                state = "macro"
            else:
                unknown()
        elif state == "units":
            if re.fullmatch(rf"DATABASE\s+MICRONS\s+{NUMBER}\s*;", line):
                continue
            if line == "END UNITS":
                state = "header"
            else:
                unknown()
        elif state == "macro":
            fields = line.split()
            if re.fullmatch(r"(FOREIGN\s+\S+(\s+\S+\s+\S+)?|CLASS\s+BLOCK|SYMMETRY(\s+\S+)*)\s*;", line):
                continue
            if re.fullmatch(rf"ORIGIN\s+{NUMBER}\s+{NUMBER}\s*;", line):
                if number(fields[1], where) != 0 or number(fields[2], where) != 0:
                    raise Unreadable(f"{where}: ORIGIN other than 0 0 is not handled: {line}")
                continue
            match = re.fullmatch(rf"SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;", line)
            if match:
                macro.size = (number(match.group(1), where), number(match.group(2), where))
            elif re.fullmatch(r"PIN\s+\S+", line):
                name = fields[1]
                if name in macro.pins:
                    raise Unreadable(f"{where}: pin {name} appears twice")
                pin = {"name": name, "direction": None, "use": None, "shapes": [], "ports": 0}
                macro.pins[name] = pin
                state = "pin"
            elif line == "OBS":
                macro.obs_sections += 1
                layer = None
                state = "obs"
            elif line == f"END {macro.name}":
                state = "header"
            else:
                unknown()
        elif state == "pin":
            match = re.fullmatch(r"(DIRECTION|USE|SHAPE)\s+(\S+)\s*;", line)
            if match:
                pin[match.group(1).lower()] = match.group(2)
            elif line == "PORT":
                pin["ports"] += 1
                layer = None
                state = "port"
            elif line == f"END {pin['name']}":
                state = "macro"
            else:
                unknown()
        elif state in ("port", "obs"):
            match_layer = LAYER.fullmatch(line)
            match_rect = RECT.fullmatch(line)
            if match_layer:
                layer = match_layer.group(1)
            elif match_rect:
                if layer is None:
                    raise Unreadable(f"{where}: RECT before any LAYER: {line}")
                box = tuple(number(value, where) for value in match_rect.groups())
                if not (box[0] < box[2] and box[1] < box[3]):
                    raise Unreadable(f"{where}: RECT with no area: {line}")
                if state == "port":
                    pin["shapes"].append((layer, box))
                else:
                    macro.obs.append((layer, box))
            elif line == "END":
                state = "pin" if state == "port" else "macro"
            else:
                unknown()
        else:
            raise Unreadable(f"{where}: text after END LIBRARY: {line}")
    if state not in ("header", "done"):
        raise Unreadable(f"{path}: ends inside {state.upper()}")
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} MACROs, one expected")
    macro = macros[0]
    if macro.size is None:
        raise Unreadable(f"{path}: MACRO {macro.name} has no SIZE")
    return macro


def overlap(a, b):
    """Area shared by two boxes."""
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx * dy if dx > 0 and dy > 0 else Decimal(0)


def clip(box, window):
    """The part of box inside window; the two must overlap."""
    return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))


def union_area(boxes):
    """Area covered by a set of boxes (sweep over x, union of y-intervals in each slab)."""
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    total = Decimal(0)
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = Decimal(0)
        start = end = None
        for low, high in spans:
            if end is None or low > end:
                if end is not None:
                    covered += end - start
                start, end = low, high
            else:
                end = max(end, high)
        if end is not None:
            covered += end - start
        total += covered * (right - left)
    return total


def um(value):
    return format(value.normalize(), "f")


def show(box):
    return "({})".format(" ".join(um(value) for value in box))


class Checker:
    def __init__(self, macro, keepout, layers, supplies):
        self.macro = macro
        self.keepout = keepout
        self.layers = layers
        self.supplies = supplies
        self.width, self.height = macro.size
        self.passes = []
        self.failures = []

    def judge(self, name, problems, figure):
        if problems:
            shown = "; ".join(problems[:6]) + (f"; and {len(problems) - 6} more" if len(problems) > 6 else "")
            self.failures.append(f"{name}: {shown}")
        else:
            self.passes.append(f"{name}: {figure}")

    def on_edge(self, box):
        return box[0] == 0 or box[1] == 0 or box[2] == self.width or box[3] == self.height

    def check_keepout_inside(self):
        k = self.keepout
        problems = []
        if not (k[0] >= 0 and k[1] >= 0 and k[2] <= self.width and k[3] <= self.height):
            problems.append(f"keep-out {show(k)} lies outside the block 0 0 {um(self.width)} {um(self.height)}")
        self.judge("keep-out", problems, f"x {um(k[0])} to {um(k[2])} um, y {um(k[1])} to {um(k[3])} um, "
                   f"inside the block of {um(self.width)} by {um(self.height)} um")

    def check_obstructions(self):
        problems = [f"OBS {layer} {show(box)} covers {um(overlap(box, self.keepout))} um2 of it"
                    for layer, box in self.macro.obs if overlap(box, self.keepout) > 0]
        self.judge("obstructions clear of the keep-out", problems,
                   f"{len(self.macro.obs)} rectangles, none enters it")

    def check_pins_keepout(self):
        problems = []
        count = 0
        for pin in self.macro.pins.values():
            for layer, box in pin["shapes"]:
                count += 1
                if overlap(box, self.keepout) > 0:
                    problems.append(f"pin {pin['name']} {layer} {show(box)}")
        self.judge("pins clear of the keep-out", problems, f"{count} shapes of {len(self.macro.pins)} pins, none enters it")

    def check_pins_on_edges(self):
        problems = []
        edges = {"west": 0, "east": 0, "south": 0, "north": 0}
        for pin in self.macro.pins.values():
            if not pin["shapes"]:
                problems.append(f"pin {pin['name']} has no shape")
            for layer, box in pin["shapes"]:
                if not (box[0] >= 0 and box[1] >= 0 and box[2] <= self.width and box[3] <= self.height):
                    problems.append(f"pin {pin['name']} {layer} {show(box)} reaches outside the block")
                elif not self.on_edge(box):
                    problems.append(f"pin {pin['name']} {layer} {show(box)} lies off the edges")
                else:
                    side = ("west" if box[0] == 0 else "east" if box[2] == self.width
                            else "south" if box[1] == 0 else "north")
                    edges[side] += 1
        figure = ", ".join(f"{count} {side}" for side, count in edges.items())
        self.judge("pin shapes on the edges", problems, figure)

    def check_coverage(self):
        by_layer = {}
        for layer, box in self.macro.obs:
            by_layer.setdefault(layer, []).append(box)
        problems = []
        if self.macro.obs_sections != 1:
            problems.append(f"{self.macro.obs_sections} OBS sections, one expected")
        for layer in self.layers:
            if layer not in by_layer:
                problems.append(f"no obstruction on {layer}")
        block = (Decimal(0), Decimal(0), self.width, self.height)
        expected = self.width * self.height - overlap(block, self.keepout)
        for layer, boxes in by_layer.items():
            outside = [box for box in boxes if overlap(box, block) != (box[2] - box[0]) * (box[3] - box[1])]
            if outside:
                problems.append(f"{layer}: {len(outside)} rectangles reach outside the block, such as {show(outside[0])}")
                continue
            inside = [clip(box, self.keepout) for box in boxes if overlap(box, self.keepout) > 0]
            covered = union_area(boxes) - union_area(inside)
            if covered != expected:
                problems.append(f"{layer}: obstructions cover {um(covered)} um2 outside the keep-out, "
                                f"the block less the keep-out is {um(expected)} um2")
        self.judge("obstructions cover the block less the keep-out", problems,
                   f"{len(by_layer)} layers ({', '.join(by_layer)}), {um(expected)} um2 each")

    def check_supplies(self):
        problems = []
        figures = []
        for name, use, count, layer in self.supplies:
            pin = self.macro.pins.get(name)
            if pin is None:
                problems.append(f"no pin {name}")
                continue
            if (pin["use"] or "").upper() != use:
                problems.append(f"{name} has USE {pin['use']}, {use} expected")
            if len(pin["shapes"]) != count:
                problems.append(f"{name} has {len(pin['shapes'])} shapes, {count} expected")
            for shape_layer, box in pin["shapes"]:
                if shape_layer != layer:
                    problems.append(f"{name} shape {show(box)} on {shape_layer}, {layer} expected")
            sides = {"south": 0, "north": 0, "west": 0, "east": 0}
            for _, box in pin["shapes"]:
                if box[1] == 0:
                    sides["south"] += 1
                elif box[3] == self.height:
                    sides["north"] += 1
                elif box[0] == 0:
                    sides["west"] += 1
                elif box[2] == self.width:
                    sides["east"] += 1
            placed = ", ".join(f"{n} {side}" for side, n in sides.items() if n)
            figures.append(f"{name} {use} {len(pin['shapes'])} on {layer} ({placed})")
        self.judge("supply pins", problems, "; ".join(figures))

    def run(self):
        checks = [self.check_keepout_inside, self.check_obstructions, self.check_pins_keepout,
                  self.check_pins_on_edges, self.check_coverage]
        if self.supplies:
            checks.append(self.check_supplies)
        for check in checks:
            try:
                check()
            except Exception as error:  # a check that cannot run fails
                self.failures.append(f"{check.__name__}: could not run: {error!r}")
        for line in self.passes:
            print(f"PASS {line}")
        for line in self.failures:
            print(f"FAIL {line}")
        print(f"{len(self.passes)} passed, {len(self.failures)} failed")
        return 1 if self.failures else 0


def supply(text):
    fields = text.split(":")
    if len(fields) != 4 or not fields[2].isdigit():
        raise argparse.ArgumentTypeError(f"NAME:USE:COUNT:LAYER expected, not {text}")
    return fields[0], fields[1].upper(), int(fields[2]), fields[3]


def main():
    parser = argparse.ArgumentParser(description="Checks a block's LEF abstract against its keep-out.")
    parser.add_argument("lef")
    parser.add_argument("keepout", help="file with a line 'keepout_um X0 Y0 X1 Y1'")
    parser.add_argument("--layers", default="", help="comma-separated layers that must be obstructed")
    parser.add_argument("--supply", type=supply, action="append", default=[],
                        help="NAME:USE:COUNT:LAYER, a supply pin with COUNT shapes on LAYER")
    args = parser.parse_args()
    try:
        keepout = read_keepout(args.keepout)
        macro = parse_lef(args.lef)
    except Unreadable as error:
        print(f"FAIL cannot read: {error}")
        print("0 passed, 1 failed")
        return 2
    print(f"LEF {args.lef}, MACRO {macro.name}, keep-out from {args.keepout}")
    layers = [layer for layer in args.layers.split(",") if layer]
    return Checker(macro, keepout, layers, args.supply).run()


if __name__ == "__main__":
    sys.exit(main())
