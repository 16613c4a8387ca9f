#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import tempfile
import textwrap

MODES = ["func", "shift", "bist"]
KINDS = {
    "set_case_analysis": "case analysis",
    "set_false_path": "false path",
    "set_max_delay": "max delay",
    "set_min_delay": "min delay",
    "set_multicycle_path": "multicycle path",
    "set_disable_timing": "disable timing",
}
COMMAND = re.compile(r"\s*(" + "|".join(KINDS) + r")\b")
SECTION = re.compile(r"#\s*[A-Z0-9][A-Z0-9 ,()/-]*$")
SOURCE = re.compile(r"\s*source\s+.*?(\w+\.sdc)\]?\s*$")
HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"exceptions_table: {message}", file=sys.stderr)
    sys.exit(1)


def balanced(text):
    depth = 0
    for character in text:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
            if depth < 0:
                return None
    return depth == 0


# COMMANDS OF ONE FILE
# An exception command with the comment right above it (section labels in capitals aside), or
# the comment right after it when none is above. Lines are joined until brackets balance.
def read_exceptions(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    found, sources = [], []
    number = 0
    while number < len(lines):
        line = lines[number]
        match = SOURCE.match(line)
        if match:
            sources.append(match.group(1))
        match = COMMAND.match(line)
        if not match:
            if line.lstrip().startswith(tuple(KINDS)):
                fail(f"{path}:{number + 1}: command not parsed: {line.strip()}")
            number += 1
            continue
        first = number
        text = line.strip()
        while balanced(text) is False or text.endswith("\\"):
            number += 1
            if number >= len(lines):
                fail(f"{path}:{first + 1}: command not closed: {line.strip()}")
            text = text.rstrip("\\") + " " + lines[number].strip()
        if balanced(text) is None:
            fail(f"{path}:{first + 1}: brackets not balanced: {text}")
        reason = []
        above = first - 1
        while above >= 0 and lines[above].lstrip().startswith("#") and not SECTION.match(lines[above].strip()):
            reason.insert(0, lines[above].strip().lstrip("#").strip())
            above -= 1
        if not reason:
            below = number + 1
            while below < len(lines) and lines[below].lstrip().startswith("#"):
                reason.append(lines[below].strip().lstrip("#").strip())
                below += 1
        if not reason:
            fail(f"{path}:{first + 1}: exception without a reason: {text}")
        found.append({"file": path, "line": first + 1, "kind": KINDS[match.group(1)], "text": text,
                      "reason": " ".join(reason)})
        number += 1
    return found, sources


# EXCEPTIONS BY MODE
# A mode's file and the files that it sources; every mode file must exist.
def collect(sdc_dir):
    exceptions, modes = [], {}
    seen = {}
    for mode in MODES:
        path = os.path.join(sdc_dir, f"{mode}.sdc")
        if not os.path.exists(path):
            fail(f"no constraints for mode {mode}: {path}")
        queue = [path]
        modes[mode] = []
        while queue:
            current = queue.pop(0)
            if current not in seen:
                seen[current] = read_exceptions(current)
                for exception in seen[current][0]:
                    exception["id"] = f"e{len(exceptions)}"
                    exception["modes"] = []
                    exceptions.append(exception)
            items, sources = seen[current]
            for exception in items:
                exception["modes"].append(mode)
                modes[mode].append(exception)
            for source in sources:
                source_path = os.path.join(os.path.dirname(current), source)
                if not os.path.exists(source_path):
                    fail(f"{current} sources {source}, which does not exist")
                queue.append(source_path)
    if not exceptions:
        fail(f"no exception in {sdc_dir}")
    order = {os.path.join(sdc_dir, f"{mode}.sdc"): index for index, mode in enumerate(MODES)}
    exceptions.sort(key=lambda exception: (order.get(exception["file"], len(MODES)), exception["file"],
                                           exception["line"]))
    return exceptions, modes


# COUNTS
def count_mode(mode, items, args):
    with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as listing:
        for exception in items:
            listing.write(f"{exception['id']}\t{exception['text']}\n")
    env = dict(os.environ,
               EXCEPTIONS_NETLIST=args.netlist,
               EXCEPTIONS_SDC=os.path.join(args.sdc_dir, f"{mode}.sdc"),
               EXCEPTIONS_LIST=listing.name,
               EXCEPTIONS_TOP=args.top,
               EXCEPTIONS_LIBERTY=" ".join(args.liberty))
    command = [args.sta, "-no_init", "-threads", "1", "-exit", os.path.join(HERE, "exceptions_table.tcl")]
    result = subprocess.run(command, env=env, capture_output=True, text=True)
    os.unlink(listing.name)
    log = os.path.join(args.work, f"exceptions_{mode}.log")
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode != 0 or re.search(r"^Error", result.stdout + result.stderr, re.M):
        fail(f"sta failed in mode {mode} (exit {result.returncode}), see {log}")
    counts, timed, union = {}, None, None
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "timed":
            timed = int(words[1])
        elif len(words) == 2 and words[0] == "union":
            union = int(words[1])
        elif len(words) == 3 and words[0] == "covered":
            counts[words[1]] = int(words[2])
    missing = [exception["id"] for exception in items if exception["id"] not in counts]
    if timed is None or union is None or missing:
        fail(f"mode {mode}: sta gave no count for {', '.join(missing) or 'the mode'}, see {log}")
    return counts, timed, union


# TABLE
def cell(text):
    return text.replace("\\", "\\\\").replace("`", "'")


def write_table(args, exceptions, results):
    lines = [
        f".. Generated by scripts/exceptions_table.py from {args.sdc_dir}/*.sdc and {args.netlist_label}; "
        "do not edit.",
        "",
        f"The counts come from OpenSTA on ``{args.netlist_label}`` with "
        + ", ".join(f"``{os.path.basename(lib)}``" for lib in args.liberty)
        + ", one session for each mode, with ideal clocks. A timed endpoint is a pin or port that ends a "
        "constrained setup, recovery or output path. A path exception covers the endpoints of the setup paths that "
        "its ``-from``, ``-through`` and ``-to`` select. A ``-hold`` false path selects the same paths, and it "
        "removes their hold check. A case analysis covers the endpoints of the paths through the held pin or port "
        "while the constant is lifted, and the endpoints that are timed only while it is lifted.",
    ]
    lines[-1:] = textwrap.wrap(lines[-1], 116) + [""]
    absent = [kind for kind in KINDS.values() if kind not in {exception["kind"] for exception in exceptions}]
    plural = {"case analysis": "case analyses", "false path": "false paths", "max delay": "maximum delays",
              "min delay": "minimum delays", "multicycle path": "multicycle paths",
              "disable timing": "disabled timing arcs"}
    if absent:
        names = [plural[kind] for kind in absent]
        listed = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " or " + names[-1]
        lines += [f"The constraints hold no {listed}.", ""]
    lines += [
        ".. list-table:: Timing exceptions and the endpoints that each covers",
        "   :header-rows: 1",
        "",
        "   * - constraint",
        "     - kind",
    ]
    lines += [f"     - {mode}" for mode in MODES]
    lines.append("     - reason")
    for exception in exceptions:
        where = f"{os.path.basename(exception['file'])}, line {exception['line']}"
        lines.append(f"   * - ``{cell(exception['text'])}`` ({where})")
        lines.append(f"     - {exception['kind']}")
        for mode in MODES:
            counts = results[mode][0]
            value = f"{counts[exception['id']]:,}" if exception["id"] in counts else "not applied"
            lines.append(f"     - {value}")
        lines.append(f"     - {cell(exception['reason'])}")
    lines += [
        "",
        ".. list-table:: Timed and excepted endpoints by mode",
        "   :header-rows: 1",
        "",
        "   * - mode",
        "     - timed endpoints",
        "     - endpoints that some exception covers",
        "     - path exceptions' endpoints, summed over the exceptions",
    ]
    totals = [0, 0, 0]
    for mode in MODES:
        counts, timed, union = results[mode]
        path_sum = sum(counts[exception["id"]] for exception in exceptions
                       if exception["id"] in counts and exception["kind"] not in ("case analysis", "disable timing"))
        for index, value in enumerate((timed, union, path_sum)):
            totals[index] += value
        lines += [f"   * - {mode}", f"     - {timed:,}", f"     - {union:,}", f"     - {path_sum:,}"]
    lines += ["   * - all modes"] + [f"     - {value:,}" for value in totals] + [""]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--netlist-label", help="the netlist's name in the table's header line")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--top", default="shorebird_xpt")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--work", default=".")
    parser.add_argument("--out")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()

    exceptions, modes = collect(args.sdc_dir)
    if args.list:
        for exception in exceptions:
            print(f"{exception['file']}:{exception['line']}\t{','.join(exception['modes'])}\t{exception['kind']}\t"
                  f"{exception['text']}\t{exception['reason']}")
        return
    if not args.netlist or not args.out or not args.liberty:
        fail("--netlist, --liberty and --out are needed for the counts")
    for path in [args.netlist] + args.liberty:
        if not os.path.exists(path):
            fail(f"missing input {path}")
    args.netlist_label = args.netlist_label or args.netlist
    os.makedirs(args.work, exist_ok=True)
    results = {mode: count_mode(mode, modes[mode], args) for mode in MODES}
    write_table(args, exceptions, results)
    for mode in MODES:
        counts, timed, union = results[mode]
        print(f"{mode}: {timed} timed endpoints, {union} covered by an exception")


if __name__ == "__main__":
    main()
