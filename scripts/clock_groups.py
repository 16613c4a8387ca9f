#!/usr/bin/env python3
"""Arrival of clk at the flops by branch, gated and ungated: min, mean and max (ns).

Reads the file of scripts/clock_groups.tcl and prints an RST table. Fails on a line that does not parse or on an
empty file.
"""
import statistics
import sys
from collections import defaultdict


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: clock_groups.py CLOCK_GROUPS.tsv")
    groups = defaultdict(list)
    with open(sys.argv[1]) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 6 or words[2] not in ("0", "1"):
                sys.exit(f"clock_groups: {sys.argv[1]}:{number}: line not parsed")
            arrival = float(words[1])
            groups[(words[4], words[2] == "1")].append(arrival)
            groups[("all", words[2] == "1")].append(arrival)
    if not groups:
        sys.exit(f"clock_groups: {sys.argv[1]}: no flop")
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for title in ("branch", "flops", "gated", "min (ns)", "mean (ns)", "max (ns)", "spread (ns)"):
        print(f"   {'* -' if title == 'branch' else '  -'} {title}")
    for (branch, gated), values in sorted(groups.items(), key=lambda item: (item[0][0] == "all", item[0])):
        low, high = min(values), max(values)
        cells = [branch, f"{len(values):,}", "yes" if gated else "no", f"{low:.3f}", f"{statistics.mean(values):.3f}",
                 f"{high:.3f}", f"{high - low:.3f}"]
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}")


if __name__ == "__main__":
    main()
