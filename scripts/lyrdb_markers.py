#!/usr/bin/env python3
"""Counts the markers of a KLayout report database (.lyrdb) by rule and fails on any.

    python3 scripts/lyrdb_markers.py REPORT.lyrdb --expect RULE [RULE ...] [--rst OUT.rst] [--list N]
        [--stand-to RATIO]

Prints one line per rule with its marker count and the first N marker places (um), then the total.
With --stand-to, a marker of an antenna rule Ant.b_LAYER whose cumulative ratio is at most RATIO is
listed as standing and does not fail. Exit 0: every expected rule was written to the database and
no marker fails. Exit 1: a marker fails. Exit 2: the file is missing or unreadable, an expected rule
is absent, or a marker's value cannot be read, since a check that cannot be read has not passed.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
POINT = re.compile(rf"({NUMBER}),({NUMBER})")
FLOAT = re.compile(rf"^\[#(\w+)\] float: ({NUMBER})$")
# the antenna deck's cumulative ratio property of each Ant.b rule's top layer
RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def category_names(element, prefix=""):
    """Rule names, nested categories joined by a dot as KLayout writes them in items."""
    names = []
    for category in element.findall("category"):
        name = prefix + category.findtext("name", "").strip("'")
        names.append(name)
        sub = category.find("categories")
        if sub is not None:
            names.extend(category_names(sub, name + "."))
    return names


def marker_place(item, rule):
    """Lower-left corner of the marker's bounding box, from its first value (um), and for an
    antenna rule Ant.b_LAYER the cumulative ratio that the deck stored with it (or None)."""
    values = item.find("values")
    if values is None or values.find("value") is None:
        raise ValueError("an item has no value")
    texts = [value.text or "" for value in values.findall("value")]
    points = [(float(x), float(y)) for x, y in POINT.findall(texts[0])]
    if not points:
        raise ValueError(f"no coordinates in the value {texts[0][:80]!r}")
    floats = dict(match.groups() for match in map(FLOAT.match, texts[1:]) if match)
    ratio = None
    if rule.startswith("Ant.b_"):
        key = RATIO.get(rule[len("Ant.b_"):])
        if key not in floats:
            raise ValueError(f"a marker of {rule} has no value {key}")
        ratio = float(floats[key])
    return min(x for x, _ in points), min(y for _, y in points), ratio


def read(path):
    root = ET.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError(f"{path} is not a KLayout report database (root {root.tag})")
    categories = root.find("categories")
    rules = category_names(categories) if categories is not None else []
    markers = {rule: [] for rule in rules}
    items = root.find("items")
    for item in (items.findall("item") if items is not None else []):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in markers:
            raise ValueError(f"an item names the rule {rule!r}, which the database does not list")
        markers[rule].append(marker_place(item, rule))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report")
    parser.add_argument("--expect", nargs="+", default=[], help="rules that the run must have written")
    parser.add_argument("--rst", help="write the table as reStructuredText here")
    parser.add_argument("--list", type=int, default=5, help="marker places printed per rule")
    parser.add_argument("--stand-to", type=float, help="antenna ratio up to which an Ant.b marker stands")
    args = parser.parse_args()
    try:
        markers = read(args.report)
    except (OSError, ET.ParseError, ValueError) as error:
        print(f"lyrdb_markers: cannot read {args.report}: {error}")
        return 2
    missing = [rule for rule in args.expect if rule not in markers]
    if missing:
        print(f"lyrdb_markers: {args.report} lacks the rules {', '.join(missing)}: the run did not finish")
        return 2
    lines = []
    total = 0
    standing = 0
    for rule in sorted(markers):
        places = sorted(markers[rule], key=lambda p: (p[1], p[0]))
        stand = sum(1 for _, _, r in places if args.stand_to is not None and r is not None and r <= args.stand_to)
        total += len(places)
        standing += stand
        shown = "; ".join(f"({x:.2f}, {y:.2f})" + (f" ratio {r:.1f}" if r is not None else "")
                          for x, y, r in places[:args.list])
        more = f"; and {len(places) - args.list} more" if len(places) > args.list else ""
        note = f" ({stand} stand, ratio at most {args.stand_to:g})" if stand else ""
        lines.append((rule, len(places), note, shown + more))
    for rule, count, note, shown in lines:
        print(f"{rule}: {count} markers{note}{': ' + shown if count else ''}")
    print(f"lyrdb_markers: {total} markers in {len(lines)} rules of {args.report}, {standing} of them standing, "
          f"{total - standing} failing")
    if args.rst:
        with open(args.rst, "w") as stream:
            stream.write(f"Markers of ``{args.report}`` (written by scripts/lyrdb_markers.py).\n\n")
            stream.write(".. list-table::\n   :header-rows: 1\n\n   * - rule\n     - markers\n     - lower-left corners (um)\n")
            for rule, count, note, shown in lines:
                if count:
                    stream.write(f"   * - {rule}\n     - {count}{note}\n     - {shown}\n")
            stream.write(f"\nTotal: {total} markers in {len(lines)} rules, {standing} of them standing.\n")
    return 1 if total - standing else 0


if __name__ == "__main__":
    sys.exit(main())
