#!/usr/bin/env python3
"""Writes a block's Liberty model with setup and hold arcs that carry the SDC's derates.

OpenROAD's write_timing_model sets the SDC's derates aside while it times the block, so every arc of
its model is without derates. A top level derates a model's delay arcs (clock-to-output) but never
its check arcs, so the derates of the block's own paths behind each input's setup and hold are lost.
flow/views.tcl therefore measures, in the same session, the setup and hold of every input against
every clock edge as the tool defines its arcs: once with the SDC's derates and once without. This
script copies the tool's model text as it is and replaces only the value of each setup and hold
constraint by the figure with derates. Delay arcs and clock tree paths stay the tool's.

Before it replaces anything it holds the measurement to the tool: every setup and hold constraint of
the model must have a figure without derates within the tolerance of the model's value, and every
figure must have its constraint in the model. Either miss stops the script with no model written.

The figures file has a header line 'derates: ...' (the SDC's set_timing_derate commands, joined by
'; ') and one line a figure:
  port kind transition clock clock_edge value_ns value_with_derates_ns endpoints
with kind setup or hold, transition and clock_edge rise or fall.

Usage: liberty_merge_checks.py TOOL.lib CHECKS.txt OUT.lib [--tolerance-ps 1.0]
Exit status 0 when the model is written, 1 when the measurement and the tool's model disagree, 2 when
an input cannot be read.
"""

import argparse
import os
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
CHECK_TYPES = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
               "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}


class Unreadable(Exception):
    pass


class Disagreement(Exception):
    pass


def tokens(text, path):
    """(value, start, end, line) of every token that is not blank or a comment."""
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise Unreadable(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        value = match.group(0)
        position = match.end()
        if not (value.isspace() or value.startswith("/*") or value == "\\\n"):
            yield value, match.start(), match.end(), line
        line += value.count("\n")
    if position != len(text):
        raise Unreadable(f"{path}:{line}: cannot read '{text[position:position + 20]}'")


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attrs = {}
        self.values = None  # (start, end, text) of each string of a values(...) statement
        self.children = []


def read_groups(text, path):
    """The library group with its nesting, attributes and the spans of its values strings."""
    stream = list(tokens(text, path))
    stack = []
    library = None
    index = 0
    while index < len(stream):
        value, start, end, line = stream[index]
        if value == "}":
            if not stack:
                raise Unreadable(f"{path}:{line}: '}}' outside any group")
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(stream):
            raise Unreadable(f"{path}:{line}: ends inside a statement")
        following = stream[index + 1][0]
        if following == ":":
            if index + 2 >= len(stream):
                raise Unreadable(f"{path}:{line}: no value for {value}")
            if stack:
                stack[-1].attrs[value] = stream[index + 2][0].strip('"')
            index += 3
            if index < len(stream) and stream[index][0] == ";":
                index += 1
            continue
        if following != "(":
            raise Unreadable(f"{path}:{line}: not understood: {value} {following}")
        close = index + 2
        while close < len(stream) and stream[close][0] != ")":
            close += 1
        if close + 1 >= len(stream):
            raise Unreadable(f"{path}:{line}: {value}(...) not closed")
        args = [token for token in stream[index + 2:close] if token[0] != ","]
        after = stream[close + 1][0]
        if after == "{":
            group = Group(value, [token[0].strip('"') for token in args], line)
            if stack:
                stack[-1].children.append(group)
            elif value == "library":
                library = group
            else:
                raise Unreadable(f"{path}:{line}: '{value}' where 'library' is expected")
            stack.append(group)
            index = close + 2
        elif after == ";":
            if value == "values" and stack:
                stack[-1].values = [(token[1], token[2], token[0].strip('"')) for token in args]
            index = close + 2
        else:
            raise Unreadable(f"{path}:{line}: '{{' or ';' expected after {value}(...)")
    if stack or library is None:
        raise Unreadable(f"{path}: the library group is not closed")
    return library


def model_checks(library, path):
    """{(port, kind, transition, clock, clock_edge): (start, end, value_ns)} of every setup and hold."""
    time_unit = library.attrs.get("time_unit", "").lower()
    if time_unit != "1ns":
        raise Unreadable(f"{path}: time_unit '{time_unit}', 1ns expected")
    cells = [group for group in library.children if group.kind == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, one expected")
    pins = []
    for group in cells[0].children:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += [child for child in group.children if child.kind == "pin"]
    checks = {}
    for pin in pins:
        for timing in pin.children:
            if timing.kind != "timing" or timing.attrs.get("timing_type") not in CHECK_TYPES:
                continue
            kind, clock_edge = CHECK_TYPES[timing.attrs["timing_type"]]
            clock = timing.attrs.get("related_pin")
            for table in timing.children:
                if table.kind not in TABLES:
                    continue
                where = f"{path}:{table.line}"
                if table.args != ["scalar"] or table.values is None or len(table.values) != 1:
                    raise Unreadable(f"{where}: {pin.args[0]} {kind} is not a scalar constraint")
                start, end, text = table.values[0]
                try:
                    value = float(text)
                except ValueError:
                    raise Unreadable(f"{where}: not a number: {text}")
                key = (pin.args[0], kind, TABLES[table.kind], clock, clock_edge)
                if key in checks:
                    raise Unreadable(f"{where}: a second {key}")
                checks[key] = (start, end, value)
    if not checks:
        raise Unreadable(f"{path}: no setup or hold constraint")
    return checks


def read_figures(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"figures: {error}")
    derates = None
    figures = {}
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("#"):
            match = re.match(r"#\s*derates:\s*(.+)$", line)
            if match:
                derates = match.group(1).strip()
            continue
        fields = line.split()
        if len(fields) != 8:
            raise Unreadable(f"{where}: 8 fields expected: {line}")
        port, kind, rf, clock, clock_edge, plain, derated, endpoints = fields
        if kind not in ("setup", "hold") or rf not in ("rise", "fall") or clock_edge not in ("rise", "fall"):
            raise Unreadable(f"{where}: not understood: {line}")
        key = (port, kind, rf, clock, clock_edge)
        if key in figures:
            raise Unreadable(f"{where}: a second figure for {key}")
        try:
            figures[key] = (float(plain), float(derated), int(endpoints))
        except ValueError:
            raise Unreadable(f"{where}: not a number in: {line}")
    if not derates:
        raise Unreadable(f"{path}: no 'derates: ...' line in its header")
    if not figures:
        raise Unreadable(f"{path}: no figures")
    return derates, figures


def merge(text, checks, figures, derates, tolerance_ps):
    missing = sorted(set(checks) - set(figures))
    extra = sorted(set(figures) - set(checks))
    problems = [f"{' '.join(key)}: in the model, not measured" for key in missing]
    problems += [f"{' '.join(key)}: measured, not in the model" for key in extra]
    worst = (0.0, None)
    for key, (start, end, value) in checks.items():
        if key not in figures:
            continue
        diff_ps = 1e3 * abs(figures[key][0] - value)
        if diff_ps > worst[0]:
            worst = (diff_ps, key)
        if diff_ps > tolerance_ps:
            problems.append(f"{' '.join(key)}: the model's {value:.5f} ns, measured without derates "
                            f"{figures[key][0]:.5f} ns, {diff_ps:.2f} ps apart")
    if problems:
        raise Disagreement("\n".join(problems))

    pieces = []
    position = 0
    for key, (start, end, value) in sorted(checks.items(), key=lambda item: item[1][0]):
        pieces.append(text[position:start])
        pieces.append(f'"{figures[key][1]:.5f}"')
        position = end
    pieces.append(text[position:])
    merged = "".join(pieces)

    # the library's comment states what the arcs hold
    comment = (f"setup and hold arcs with the derates {derates}; delay arcs and clock tree paths "
               f"without derates")
    merged, count = re.subn(r'(\n\s*comment\s*:\s*)"[^"]*"', lambda match: f'{match.group(1)}"{comment}"', merged, count=1)
    if count != 1:
        raise Unreadable("the model has no library comment to state its derates in")
    shifts = [1e3 * (figures[key][1] - figures[key][0]) for key in checks]
    return merged, worst, min(shifts), max(shifts)


def main():
    parser = argparse.ArgumentParser(description="Takes setup and hold with derates into a timing model.")
    parser.add_argument("model")
    parser.add_argument("figures")
    parser.add_argument("out")
    parser.add_argument("--tolerance-ps", type=float, default=1.0,
                        help="largest difference between the model and the figures without derates, in ps")
    args = parser.parse_args()
    try:
        text = Path(args.model).read_text()
        checks = model_checks(read_groups(text, args.model), args.model)
        derates, figures = read_figures(args.figures)
        merged, worst, least, most = merge(text, checks, figures, derates, args.tolerance_ps)
    except OSError as error:
        print(f"FAIL cannot read: {error}")
        return 2
    except Unreadable as error:
        print(f"FAIL cannot read: {error}")
        return 2
    except Disagreement as error:
        for line in str(error).splitlines():
            print(f"FAIL {line}")
        print(f"FAIL {args.figures} does not measure what {args.model} holds; no model written")
        return 1
    temporary = f"{args.out}.new"
    Path(temporary).write_text(merged)
    os.replace(temporary, args.out)
    where = f" ({' '.join(worst[1])})" if worst[1] else ""
    print(f"{args.out}: {len(checks)} setup and hold constraints of {args.model} measured without derates "
          f"within {worst[0]:.2f} ps{where}, tolerance {args.tolerance_ps:g} ps; replaced by the figures with "
          f"the derates {derates}, {least:.2f} to {most:.2f} ps larger")
    return 0


if __name__ == "__main__":
    sys.exit(main())
