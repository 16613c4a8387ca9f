#!/usr/bin/env python3
"""Deliberate test fault: writes a copy of a Liberty model with one measured arc moved.

Takes the first setup figure of the flat file (scripts/liberty_flat.tcl), finds that port's
setup_rising arc from that clock in the model, and adds DELTA_NS to its constraint for that
transition. Prints 'PORT setup TRANSITION CLOCK OLD NEW' so that the run can look for the
failure. Exits 2 when the arc is not found.

Usage: move_arc.py MODEL.lib FLAT.txt DELTA_NS OUT.lib
"""

import re
import sys
from pathlib import Path


def main(argv):
    if len(argv) != 5:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    model, flat, delta, out = argv[1], argv[2], float(argv[3]), argv[4]
    row = None
    for line in Path(flat).read_text().splitlines():
        fields = line.split()
        if not line.startswith("#") and len(fields) == 8 and fields[2] == "setup":
            row = fields
            break
    if row is None:
        print(f"move_arc: no setup figure in {flat}", file=sys.stderr)
        return 2
    port, rf, clock = row[0], row[3], row[4]
    text = Path(model).read_text()
    start = text.find(f'pin("{port}") {{')
    if start < 0:
        print(f"move_arc: no pin {port} in {model}", file=sys.stderr)
        return 2
    arc = re.compile(r'timing\(\) \{\s*related_pin : "' + re.escape(clock) + r'";\s*timing_type : setup_rising;'
                     r'.*?' + ("rise" if rf == "rise" else "fall") + r'_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)',
                     re.S)
    end = text.find('pin("', start + 1)
    match = arc.search(text, start, end if end > 0 else len(text))
    if match is None:
        print(f"move_arc: no setup_rising arc of {port} from {clock} in {model}", file=sys.stderr)
        return 2
    old = float(match.group(1))
    new = f"{old + delta:.5f}"
    Path(out).write_text(text[:match.start(1)] + new + text[match.end(1):])
    print(f"{port} setup {rf} {clock} {old:.5f} {new}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
