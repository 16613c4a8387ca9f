#!/usr/bin/env python3
"""Checks the resolved SDC files that flow/views.tcl writes, one for each mode.

Each file must exist, source no file and name no absolute path, create at least one clock, and
state in its header, for each clock that a port budget counts from, the reference pin and the
clock arrival at it for each corner named; every -reference_pin of a port delay must be the one
that the header states for that delay's clock.

Usage: check_sdc_views.py SDC [SDC ...] [--corners slow,typ,fast]
Exit status 0 when every file passes, 1 when one fails, 2 when one cannot be read.
"""

import argparse
import re
import sys
from pathlib import Path

NOTE = re.compile(r"^# (\S+): budgets count from the clock arrival at (\S+):$")
FIGURE = re.compile(r"(\w+) (-?\d+\.\d+) ns \(mean (-?\d+\.\d+) ns\)")
DELAY = re.compile(r"^set_(input|output)_delay\b.*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]")


def check(path, corners):
    problems = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        return None, [f"cannot read: {error}"]
    notes = {}
    clocks = set()
    delays = 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "#":
            match = NOTE.match(line)
            if match:
                if number >= len(lines):
                    problems.append(f"line {number}: no figures after the note on {match.group(1)}")
                    continue
                figures = {corner: (float(at), float(mean)) for corner, at, mean in FIGURE.findall(lines[number])}
                missing = [corner for corner in corners if corner not in figures]
                if missing:
                    problems.append(f"line {number + 1}: no arrival of {match.group(1)} at {', '.join(missing)}")
                notes[match.group(1)] = (match.group(2), figures)
            continue
        if line.startswith("#"):
            continue
        if words[0] == "source" or re.search(r"(^|[\s;\[])source\s", line):
            problems.append(f"line {number}: sources a file: {line.strip()}")
        if re.search(r"(^|[\s{\"])/(opt|work|home|tmp|usr|var)/", line):
            problems.append(f"line {number}: names an absolute path: {line.strip()[:80]}")
        if words[0] == "create_clock":
            match = re.search(r"-name (\S+)", line)
            if match:
                clocks.add(match.group(1))
        match = DELAY.match(line)
        if match:
            delays += 1
            clock, pin = match.group(2), match.group(3)
            if clock not in notes:
                problems.append(f"line {number}: budget against {clock}, whose arrival the header does not state")
            elif notes[clock][0] != pin:
                problems.append(f"line {number}: reference pin {pin}, the header states {notes[clock][0]}")
    if not clocks:
        problems.append("no create_clock")
    if not notes:
        problems.append("no clock arrival stated in the header")
    summary = "; ".join(f"{clock} at {pin}: " + ", ".join(f"{corner} {figures[corner][0]:.3f} ns"
                                                          for corner in corners if corner in figures)
                        for clock, (pin, figures) in sorted(notes.items()))
    return f"{len(clocks)} clocks, {delays} port delays with a reference pin; {summary}", problems


def main():
    parser = argparse.ArgumentParser(description="Checks the resolved SDC files of the views.")
    parser.add_argument("sdc", nargs="+")
    parser.add_argument("--corners", default="slow,typ,fast")
    args = parser.parse_args()
    corners = [corner for corner in args.corners.split(",") if corner]
    failed = 0
    unreadable = False
    for path in args.sdc:
        figure, problems = check(path, corners)
        if figure is None:
            unreadable = True
        if problems:
            failed += 1
            print(f"FAIL {path}: " + "; ".join(problems[:6]) + (f"; and {len(problems) - 6} more" if len(problems) > 6 else ""))
        else:
            print(f"PASS {path}: {figure}")
    print(f"{len(args.sdc) - failed} passed, {failed} failed")
    if unreadable:
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
