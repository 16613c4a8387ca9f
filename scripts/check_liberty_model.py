#!/usr/bin/env python3
"""Compares a block's Liberty timing model with flat timing of the block at the same corner.

The flat figures come from scripts/liberty_flat.tcl (one line a figure: port, edge, kind,
transition, clock, value without derates, value with the SDC's derates, endpoints), measured as
OpenROAD's write_timing_model defines its arcs: setup and hold of each input against each clock,
and the late and early clock-to-output of each output at the SDC's port load. Setup and hold are
scalars in the model; clock-to-output is read from the model's table at the flat file's load,
interpolated linearly along the load axis. The model has one clock-to-output, which a top level
takes for the late and the early arrival.

Each figure is judged twice, within the same tolerance:
  model     against flat timing as the model holds it: without derates, as write_timing_model
            writes every arc; with --derated-checks, setup and hold against flat timing with the
            SDC's derates (the project's models, flow/views.tcl and scripts/liberty_merge_checks.py)
            and clock-to-output without;
  top level against flat timing with the SDC's derates, as a top level reads the model with the
            same derates: on its delay arcs (clock-to-output times the late or early factor), not
            on its check arcs (setup and hold as written).
An arc of a measured port that flat timing does not see fails, and so does a figure without an arc.

The Liberty reader knows the group and attribute syntax and stops on anything else; units other
than ns and ps for time and pF and fF for capacitance stop it too. A check that cannot read its
inputs fails.

Usage: check_liberty_model.py MODEL.lib FLAT.txt [--tolerance-ps 1.0] [--derated-checks]
Exit status 0 when every figure lies within the tolerance, 1 when one does not, 2 when an input
cannot be read.
"""

import argparse
import re
import sys
from bisect import bisect_left
from pathlib import Path


class Unreadable(Exception):
    pass


# LIBERTY READER
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text, path):
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise Unreadable(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        value = match.group(0)
        position = match.end()
        if not (value.isspace() or value.startswith("/*") or value == "\\\n"):
            yield value, line
        line += value.count("\n")
    if position != len(text):
        raise Unreadable(f"{path}:{line}: cannot read '{text[position:position + 20]}'")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(value):
    return value[1:-1] if value.startswith('"') else value


def parse_liberty(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"Liberty: {error}")
    stream = list(tokens(text, path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise Unreadable(f"{path}: ends early")
        value, line = stream[index]
        if expected is not None and value != expected:
            raise Unreadable(f"{path}:{line}: '{expected}' expected, found '{value}'")
        index += 1
        return value, line

    def arguments():
        take("(")
        values = []
        while True:
            value, line = take()
            if value == ")":
                return values
            if value == ",":
                continue
            if value in "(){}:;":
                raise Unreadable(f"{path}:{line}: '{value}' inside an argument list")
            values.append(unquote(value))

    def body(group):
        while True:
            name, line = take()
            if name == "}":
                return
            if name in "(){}:;,":
                raise Unreadable(f"{path}:{line}: '{name}' where a statement starts")
            following, _ = take()
            if following == ":":
                value, value_line = take()
                if value in "(){}:;,":
                    raise Unreadable(f"{path}:{line}: no value for {name}")
                group.attrs[name] = unquote(value)
                # a simple attribute ends with ';' or, as OpenSTA writes 'area', with the line
                if index < len(stream) and stream[index][0] == ";":
                    take(";")
                elif index >= len(stream) or stream[index][1] == value_line:
                    raise Unreadable(f"{path}:{value_line}: ';' expected after {name} : {value}")
            elif following == "(":
                index_back()
                args = arguments()
                after, after_line = take()
                if after == "{":
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                elif after == ";":
                    group.complex[name] = args
                else:
                    raise Unreadable(f"{path}:{after_line}: '{{' or ';' expected after {name}(...)")
            else:
                raise Unreadable(f"{path}:{line}: not understood: {name} {following}")

    def index_back():
        nonlocal index
        index -= 1

    name, line = take()
    if name != "library":
        raise Unreadable(f"{path}:{line}: 'library' expected")
    library = Group("library", arguments())
    take("{")
    body(library)
    if index != len(stream):
        raise Unreadable(f"{path}:{stream[index][1]}: text after the library")
    return library


def numbers(text, where):
    try:
        return [float(value) for value in text.replace(",", " ").split()]
    except ValueError:
        raise Unreadable(f"{where}: not a list of numbers: {text}")


class Model:
    """The arcs of the one cell: {(pin, timing_type, related_pin): Group}, with the table axes."""

    def __init__(self, library, path):
        self.path = path
        time_unit = library.attrs.get("time_unit", "").lower()
        scales = {"1ns": 1.0, "1ps": 1e-3}
        if time_unit not in scales:
            raise Unreadable(f"{path}: time_unit '{time_unit}' is not handled")
        self.time_ns = scales[time_unit]
        cap = [value.lower() for value in library.complex.get("capacitive_load_unit", [])]
        cap_scales = {("1", "pf"): 1.0, ("1", "ff"): 1e-3}
        if tuple(cap) not in cap_scales:
            raise Unreadable(f"{path}: capacitive_load_unit {cap} is not handled")
        self.cap_pf = cap_scales[tuple(cap)]
        self.templates = {}
        for template in library.find("lu_table_template"):
            axis = template.complex.get("index_1")
            variable = template.attrs.get("variable_1")
            self.templates[template.args[0]] = (variable, numbers(axis[0], path) if axis else None)
        cells = library.find("cell")
        if len(cells) != 1:
            raise Unreadable(f"{path}: {len(cells)} cells, one expected")
        self.cell = cells[0].args[0]
        self.arcs = {}
        self.pins = set()
        pins = list(cells[0].find("pin"))
        for bus in cells[0].find("bus"):
            pins += bus.find("pin")
        for pin in pins:
            name = pin.args[0]
            self.pins.add(name)
            for timing in pin.find("timing"):
                key = (name, timing.attrs.get("timing_type", "combinational"), timing.attrs.get("related_pin"))
                if key in self.arcs:
                    raise Unreadable(f"{path}: two arcs {key}")
                self.arcs[key] = timing

    def scalar(self, timing, table_name, where):
        tables = timing.find(table_name)
        if len(tables) != 1:
            raise Unreadable(f"{where}: {len(tables)} {table_name} tables, one expected")
        values = numbers(tables[0].complex.get("values", [""])[0], where)
        if len(values) != 1:
            raise Unreadable(f"{where}: {table_name} is not a scalar")
        return values[0] * self.time_ns

    def at_load(self, timing, table_name, load_pf, where):
        tables = timing.find(table_name)
        if len(tables) != 1:
            raise Unreadable(f"{where}: {len(tables)} {table_name} tables, one expected")
        table = tables[0]
        values = [value * self.time_ns for value in numbers(" ".join(table.complex.get("values", [""])), where)]
        if table.args[0] == "scalar":
            if len(values) != 1:
                raise Unreadable(f"{where}: scalar {table_name} with {len(values)} values")
            return values[0]
        variable, axis = self.templates.get(table.args[0], (None, None))
        if "index_1" in table.complex:
            axis = numbers(table.complex["index_1"][0], where)
        if variable != "total_output_net_capacitance" or not axis or len(axis) != len(values) or len(axis) < 2:
            raise Unreadable(f"{where}: {table_name} is not a one-axis table over total_output_net_capacitance")
        axis = [value * self.cap_pf for value in axis]
        # linear along the axis, extended past its ends as the timer extends it
        upper = min(max(bisect_left(axis, load_pf), 1), len(axis) - 1)
        x0, x1 = axis[upper - 1], axis[upper]
        y0, y1 = values[upper - 1], values[upper]
        return y0 + (y1 - y0) * (load_pf - x0) / (x1 - x0)


# FLAT FIGURES
def read_flat(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"flat figures: {error}")
    load = None
    derates = None
    rows = []
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("#"):
            match = re.search(r"\bload ([0-9.eE+-]+) pF\b", line)
            if match:
                load = float(match.group(1))
            match = re.search(r"\bderates early ([0-9.eE+-]+) late ([0-9.eE+-]+)\b", line)
            if match:
                derates = (float(match.group(1)), float(match.group(2)))
            continue
        fields = line.split()
        if len(fields) != 8:
            raise Unreadable(f"{where}: 8 fields expected: {line}")
        port, edge, kind, rf, clock, plain, derated, endpoints = fields
        if kind == "none":
            rows.append((port, edge, kind, None, None, None, None, 0))
            continue
        if kind not in ("setup", "hold", "clock_to_output", "clock_to_output_min") or rf not in ("rise", "fall"):
            raise Unreadable(f"{where}: not understood: {line}")
        try:
            rows.append((port, edge, kind, rf, clock, float(plain), float(derated), int(endpoints)))
        except ValueError:
            raise Unreadable(f"{where}: not a number in: {line}")
    if load is None:
        raise Unreadable(f"{path}: no 'load X pF' in its header")
    if derates is None:
        raise Unreadable(f"{path}: no 'derates early X late Y' in its header")
    if not rows:
        raise Unreadable(f"{path}: no figures")
    return load, derates, rows


TYPES = {"setup": ("setup_rising", "rise_constraint", "fall_constraint"),
         "hold": ("hold_rising", "rise_constraint", "fall_constraint"),
         "clock_to_output": ("rising_edge", "cell_rise", "cell_fall")}


def compare(model, load, derates, rows, tolerance_ps, derated_checks=False):
    failures = []
    lines = []
    worst = {}
    measured_ports = {row[0] for row in rows}
    for port in sorted(measured_ports):
        if port not in model.pins:
            failures.append(f"{port}: no such pin in the model")
    seen = set()
    early, late = derates
    for port, edge, kind, rf, clock, plain, derated, endpoints in rows:
        if kind == "none" or port not in model.pins:
            continue
        where = f"{model.path}: {port} {kind} {rf} {clock}"
        table_kind = "clock_to_output" if kind == "clock_to_output_min" else kind
        timing_type, rise_table, fall_table = TYPES[table_kind]
        arc = model.arcs.get((port, timing_type, clock))
        if arc is None:
            failures.append(f"{port} {kind} {rf} {clock}: flat {plain:.4f} ns, the model has no {timing_type} arc")
            continue
        seen.add((port, timing_type, clock))
        table = rise_table if rf == "rise" else fall_table
        if table_kind == "clock_to_output":
            value = model.at_load(arc, table, load, where)
            at_top = value * (early if kind == "clock_to_output_min" else late)
        else:
            value = model.scalar(arc, table, where)
            at_top = value
        held_derated = derated_checks and table_kind != "clock_to_output"
        held = derated if held_derated else plain
        results = []
        for judgement, modelled, flat, with_derates in (("model", value, held, held_derated),
                                                        ("top level", at_top, derated, True)):
            diff_ps = 1e3 * (modelled - flat)
            ok = abs(diff_ps) <= tolerance_ps
            worst[(judgement, kind)] = max(worst.get((judgement, kind), 0.0), abs(diff_ps))
            results.append((ok, diff_ps))
            if not ok:
                failures.append(f"{port} {kind} {rf} {clock} ({judgement}): {modelled:.4f} ns against flat "
                                f"{flat:.4f} ns{' with derates' if with_derates else ''}, "
                                f"{diff_ps:.2f} ps off")
        state = "ok" if all(ok for ok, _ in results) else "FAIL"
        lines.append(f"{state:<5} {port:<16} {edge:<5} {kind:<19} {rf:<4} {clock:<7} model {value:9.4f} "
                     f"flat{' with derates' if held_derated else ''} {held:9.4f} "
                     f"diff {results[0][1]:8.2f} ps | top level {at_top:9.4f} flat with derates {derated:9.4f} "
                     f"diff {results[1][1]:8.2f} ps | endpoints {endpoints}")
    # arcs that the model gives a measured port and flat timing does not see
    for pin, timing_type, related in model.arcs:
        if pin not in measured_ports or timing_type not in {t[0] for t in TYPES.values()}:
            continue
        if (pin, timing_type, related) not in seen:
            failures.append(f"{pin}: the model has a {timing_type} arc from {related} that flat timing does not see")
    return lines, failures, worst


def main():
    parser = argparse.ArgumentParser(description="Compares a Liberty timing model with flat timing.")
    parser.add_argument("model")
    parser.add_argument("flat")
    parser.add_argument("--tolerance-ps", type=float, default=1.0, help="largest difference, in ps")
    parser.add_argument("--derated-checks", action="store_true",
                        help="the model's setup and hold arcs carry the SDC's derates")
    args = parser.parse_args()
    try:
        model = Model(parse_liberty(args.model), args.model)
        load, derates, rows = read_flat(args.flat)
        lines, failures, worst = compare(model, load, derates, rows, args.tolerance_ps, args.derated_checks)
    except Unreadable as error:
        print(f"FAIL cannot read: {error}")
        return 2
    held = "setup and hold with derates, clock-to-output without" if args.derated_checks else "no derates"
    print(f"model {args.model} (cell {model.cell}, {held}) against {args.flat}: load {load:.4f} pF, derates early "
          f"{derates[0]:g} late {derates[1]:g}, tolerance {args.tolerance_ps:g} ps; times in ns")
    for line in lines:
        print(line)
    for judgement in ("model", "top level"):
        figures = ", ".join(f"{kind} {value:.2f} ps" for (name, kind), value in sorted(worst.items()) if name == judgement)
        print(f"largest difference, {judgement}: {figures or 'none'}")
    for failure in failures:
        print(f"FAIL {failure}")
    if not lines:
        print("FAIL no figure was compared")
        return 1
    print(f"{len(lines)} figures compared twice, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
