#!/usr/bin/env python3

import argparse
import re
import sys

EDGES = ["north", "east", "south", "west"]
UNITS = re.compile(r"UNITS DISTANCE MICRONS (\d+) ;$")
DIEAREA = re.compile(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$")
PINS = re.compile(r"PINS (\d+) ;$")
PIN_START = re.compile(r"- (\S+) \+ NET (\S+)(?: \+ SPECIAL)? \+ DIRECTION (INPUT|OUTPUT|INOUT)(?: \+ USE (\w+))?$")
PORT = re.compile(r"\+ PORT$")
LAYER = re.compile(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
PLACEMENT = re.compile(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)( ;)?$")
BUS_BIT = re.compile(r"(.+)\[(\d+)\]$")


def fail(message):
    print(f"pin_table: {message}", file=sys.stderr)
    sys.exit(1)


# PINS OF A DEF
# Each pin has one shape per port; the shape is turned by the port's orientation. A line of the
# section that fits no form, a pin without a shape or placement, or a count that differs from
# the section's header is an error.
def turn(box, orient):
    x0, y0, x1, y1 = box
    if orient in ("N", "S", "FN", "FS"):
        return box
    return (y0, x0, y1, x1)


def read_def(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    dbu = die = declared = None
    pins = []
    current = None
    in_pins = False
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not in_pins:
            if UNITS.match(line):
                dbu = int(UNITS.match(line).group(1))
            elif DIEAREA.match(line):
                die = tuple(int(value) for value in DIEAREA.match(line).groups())
            elif PINS.match(line):
                declared = int(PINS.match(line).group(1))
                in_pins = True
            continue
        if line == "END PINS":
            break
        if not line:
            continue
        match = PIN_START.match(line)
        if match:
            current = {"name": match.group(1).replace("\\", ""), "direction": match.group(3).lower(),
                       "use": (match.group(4) or "SIGNAL").lower(), "ports": [], "shape": None}
            pins.append(current)
            continue
        if current is None:
            fail(f"{path}:{number}: line outside a pin: {line}")
        if PORT.match(line):
            continue
        match = LAYER.match(line)
        if match:
            current["shape"] = (match.group(1), tuple(int(value) for value in match.groups()[1:]))
            continue
        match = PLACEMENT.match(line)
        if match:
            if current["shape"] is None:
                fail(f"{path}:{number}: {current['name']} is placed before it has a shape")
            layer, box = current["shape"]
            x0, y0, x1, y1 = turn(box, match.group(4))
            x, y = int(match.group(2)), int(match.group(3))
            current["ports"].append((layer, x + x0, y + y0, x + x1, y + y1))
            current["shape"] = None
            continue
        fail(f"{path}:{number}: line not parsed: {line}")
    else:
        fail(f"{path}: no complete PINS section")
    if dbu is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA before the PINS section")
    if len(pins) != declared:
        fail(f"{path}: PINS section declares {declared} pins and holds {len(pins)}")
    for pin in pins:
        if not pin["ports"]:
            fail(f"{path}: pin {pin['name']} has no placed shape")
    return dbu, die, pins


def edge_of(port, die, name):
    layer, x0, y0, x1, y1 = port
    dx0, dy0, dx1, dy1 = die
    touching = [edge for edge, touches in
                zip(EDGES, (y1 == dy1, x1 == dx1, y0 == dy0, x0 == dx0)) if touches]
    if len(touching) != 1:
        fail(f"pin {name} at ({x0}, {y0}) to ({x1}, {y1}) touches {len(touching)} die edges")
    return touching[0]


def um(value, dbu):
    return f"{value / dbu:,.2f}"


def bus_of(name):
    match = BUS_BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# SCAN CHAINS
# flow/scan.tcl's table: one chain a line under its header.
CHAIN_HEADER = ["chain", "clock", "length", "scan_in", "scan_out", "first", "last", "first_gated", "last_gated"]


def read_chains(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != CHAIN_HEADER:
        fail(f"{path}: header is not {' '.join(CHAIN_HEADER)}")
    chains = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(CHAIN_HEADER) or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path}:{number}: line not parsed: {line}")
        chains.append(dict(zip(CHAIN_HEADER, fields)))
    if not chains:
        fail(f"{path}: no chain")
    return chains


def chain_lines(chains, chains_label, signal, dbu):
    where = {entry["name"]: entry for entry in signal}
    lines = [
        f".. list-table:: Scan chains, {chains_label}",
        "   :header-rows: 1",
        "",
        "   * - chain",
        "     - clock",
        "     - flops",
        "     - input, edge and position (um)",
        "     - output, edge and position (um)",
    ]
    for chain in chains:
        cells = []
        for port in (chain["scan_in"], chain["scan_out"]):
            if port not in where:
                fail(f"chain {chain['chain']}: port {port} is not a pin of the database")
            entry = where[port]
            position = entry["x"] if entry["edge"] in ("north", "south") else entry["y"]
            cells.append(f"``{port}``, {entry['edge']}, {um(position, dbu)}")
        lines += [
            f"   * - {chain['chain']}",
            f"     - ``{chain['clock']}``",
            f"     - {int(chain['length']):,}",
            f"     - {cells[0]}",
            f"     - {cells[1]}",
        ]
    total = sum(int(chain["length"]) for chain in chains)
    lines += ["", f"The {len(chains)} chains hold {total:,} flops; the longest holds "
              f"{max(int(chain['length']) for chain in chains):,}.", ""]
    return lines


def write_table(path, label, dbu, die, pins, chains=None, chains_label="", chains_out=None):
    signal, supply = [], []
    for pin in pins:
        for port in pin["ports"]:
            layer, x0, y0, x1, y1 = port
            entry = {"name": pin["name"], "direction": pin["direction"], "edge": edge_of(port, die, pin["name"]),
                     "layer": layer, "x": (x0 + x1) // 2, "y": (y0 + y1) // 2, "box": (x0, y0, x1, y1)}
            (supply if pin["use"] in ("power", "ground") else signal).append(entry)
    if not signal:
        fail("no signal pin")

    def along(entry):
        return entry["x"] if entry["edge"] in ("north", "south") else entry["y"]

    lines = [f".. Generated by scripts/pin_table.py from {label}; do not edit.", ""]

    # SUMMARY BY EDGE AND PORT
    lines += [
        f".. list-table:: Signal pins by edge, {label} (die {um(die[2] - die[0], dbu)} by "
        f"{um(die[3] - die[1], dbu)} um)",
        "   :header-rows: 1",
        "",
        "   * - edge",
        "     - port",
        "     - direction",
        "     - bits",
        "     - along the edge (um)",
        "     - layers",
    ]
    groups = {}
    for entry in signal:
        bus, bit = bus_of(entry["name"])
        groups.setdefault((EDGES.index(entry["edge"]), bus), []).append(entry)
    for (edge_index, bus), members in sorted(groups.items(), key=lambda item: (item[0][0],
                                                                               min(map(along, item[1])))):
        positions = sorted(along(entry) for entry in members)
        layers = sorted({entry["layer"] for entry in members})
        directions = sorted({entry["direction"] for entry in members})
        lines += [
            f"   * - {EDGES[edge_index]}",
            f"     - ``{bus}``",
            f"     - {', '.join(directions)}",
            f"     - {len(members):,}",
            f"     - {um(positions[0], dbu)}" + (f" to {um(positions[-1], dbu)}" if len(positions) > 1 else ""),
            f"     - {', '.join(layers)}",
        ]
    counts = {edge: sum(1 for entry in signal if entry["edge"] == edge) for edge in EDGES}
    lines += ["", "Signal pins per edge: " + ", ".join(f"{edge} {counts[edge]:,}" for edge in EDGES) +
              f"; {len(signal):,} in all.", ""]

    # SUPPLY TAPS
    if supply:
        lines += [
            f".. list-table:: Supply pins, {label}",
            "   :header-rows: 1",
            "",
            "   * - net",
            "     - edge",
            "     - layer",
            "     - x (um)",
            "     - y (um)",
        ]
        for entry in sorted(supply, key=lambda entry: (EDGES.index(entry["edge"]), entry["x"], entry["name"])):
            x0, y0, x1, y1 = entry["box"]
            lines += [
                f"   * - {entry['name']}",
                f"     - {entry['edge']}",
                f"     - {entry['layer']}",
                f"     - {um(x0, dbu)} to {um(x1, dbu)}",
                f"     - {um(y0, dbu)} to {um(y1, dbu)}",
            ]
        lines.append("")

    if chains:
        with open(chains_out, "w") as stream:
            stream.write("\n".join([f".. Generated by scripts/pin_table.py from {chains_label} and {label}; "
                                    "do not edit.", ""] + chain_lines(chains, chains_label, signal, dbu)))

    # EVERY SIGNAL PIN
    lines += [
        f".. csv-table:: Every signal pin: centre of its shape, {label}",
        "   :header: pin, direction, edge, layer, x (um), y (um)",
        "",
    ]
    for entry in sorted(signal, key=lambda entry: (EDGES.index(entry["edge"]), along(entry), entry["name"])):
        lines.append(f"   {entry['name']}, {entry['direction']}, {entry['edge']}, {entry['layer']}, "
                     f"\"{um(entry['x'], dbu)}\", \"{um(entry['y'], dbu)}\"")
    lines.append("")
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    print(f"pin_table: {len(signal)} signal pins ({', '.join(f'{edge} {counts[edge]}' for edge in EDGES)}), "
          f"{len(supply)} supply pin shapes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--label", help="the DEF's name in the table")
    parser.add_argument("--scan-chains", help="flow/scan.tcl's scan_chains.tsv")
    parser.add_argument("--chains-out", help="the table of the scan chains")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    dbu, die, pins = read_def(args.def_file)
    if bool(args.scan_chains) != bool(args.chains_out):
        fail("--scan-chains and --chains-out go together")
    chains = read_chains(args.scan_chains) if args.scan_chains else None
    write_table(args.out, args.label or args.def_file, dbu, die, pins, chains, args.scan_chains, args.chains_out)


if __name__ == "__main__":
    main()
