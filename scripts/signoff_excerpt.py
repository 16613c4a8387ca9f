"""Writes excerpts of a signoff report.json for runs/: the summary line of each check, or the items of some checks.

    python3 scripts/signoff_excerpt.py REPORT --summary --title TEXT > runs/NAME_signoff_summary.txt
    python3 scripts/signoff_excerpt.py REPORT --items slack clocks electrical --title TEXT > runs/NAME_worst_paths.txt

The report is read as signoff writes it; a missing check, item list or field fails the script.
"""
import argparse
import json
import sys


def check_line(name, check):
    items = check["items"]
    passed = sum(1 for item in items if item["status"] == "pass")
    status = check["status"].upper()
    if status == "NA":
        status = "N/A"
    if items:
        text = f"{passed} of {len(items)} items passed, {check['seconds']:.0f} s"
    else:
        text = "; ".join(check["notes"]) if check["notes"] else "no items"
    return f"{status:<5} {name:<12} {text}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--title", required=True, help="first line: what the run was and on which database")
    parser.add_argument("--summary", action="store_true", help="one line a check, the figures and the verdict")
    parser.add_argument("--items", nargs="*", default=[], help="checks whose items are listed in full")
    args = parser.parse_args()
    if not args.summary and not args.items:
        parser.error("give --summary or --items")
    with open(args.report) as stream:
        report = json.load(stream)
    checks = report["checks"]
    print(args.title)
    if args.summary:
        for name, check in checks.items():
            print(check_line(name, check))
        for key, value in report["figures"].items():
            print(f"figure {key} {value:.6g}" if isinstance(value, float) else f"figure {key} {value}")
        print(f"verdict: {report['verdict']}; release bars: {'applied' if report['release'] else 'not applied'}")
    for name in args.items:
        if name not in checks:
            sys.exit(f"signoff_excerpt: no check {name} in {args.report}")
        for item in checks[name]["items"]:
            print(f"{name:<10} {item['status']:<4} {item['name']}: {item['text']}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except KeyError as error:
        sys.exit(f"signoff_excerpt: field missing in the report: {error}")
