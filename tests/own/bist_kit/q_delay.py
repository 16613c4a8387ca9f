#!/usr/bin/env python3
"""Copy a gate-level netlist with a delay on the output of every flip-flop and latch.

usage: q_delay.py NETLIST COPY [--delay-ns 0.1]

Icarus Verilog evaluates the kit's zero-delay cell models in delta cycles. A flop behind more clock buffers
then takes the new value of a flop before it in the same time step. In the copy each sequential cell drives
a new net, and a continuous assignment with the delay drives the original net from it. Nothing else changes.
The script fails when a sequential cell has no Q or Q_N connection that it can move.
"""
import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^sg13g2_(sdf|df|dl[hl])\w*$")
INSTANCE = re.compile(r"(?m)^(\s*)(sg13g2_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S)
HEADER = re.compile(r"\bmodule\s+\S+\s*(#\s*\(.*?\)\s*)?\(.*?\);", re.S)
OUTPUT_PIN = re.compile(r"\.(Q|Q_N)\s*\(\s*([^()]*?)\s*\)")


def rewrite(text, delay_ns):
    modules = re.split(r"(?m)^(\s*endmodule\b)", text)
    out = []
    total = 0
    for index in range(0, len(modules) - 1, 2):
        body, end = modules[index], modules[index + 1]
        assigns = []

        def move(match):
            nonlocal total
            cell = match.group(2)
            if not SEQUENTIAL.match(cell):
                return match.group(0)
            connections = match.group(4)
            moved = []

            def new_net(pin):
                net = f"bist_kit_q_{total + len(assigns) + len(moved)}"
                if not pin.group(2):
                    return pin.group(0)
                moved.append((net, pin.group(2)))
                return f".{pin.group(1)}({net})"

            connections = OUTPUT_PIN.sub(new_net, connections)
            if not moved:
                sys.exit(f"FAIL: {cell} {match.group(3).strip()} has no output connection to move")
            assigns.extend(moved)
            return f"{match.group(1)}{cell} {match.group(3)}({connections});"

        body = INSTANCE.sub(move, body)
        if assigns:
            # The new nets are declared after the module's port list, before their first use.
            header = HEADER.search(body)
            if not header:
                sys.exit("FAIL: no module header found")
            wires = [f"  // Added by q_delay.py: {delay_ns} ns from each sequential cell's output to its net."]
            wires += [f"  wire {net};" for net, _ in assigns]
            body = body[:header.end()] + "\n" + "\n".join(wires) + body[header.end():]
            lines = [f"  assign #({delay_ns}) {target} = {net};" for net, target in assigns]
            body = body + "\n".join(lines) + "\n"
        total += len(assigns)
        out.append(body + end)
    out.append(modules[-1])
    return "".join(out), total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--delay-ns", type=float, default=0.1)
    args = parser.parse_args()
    text = open(args.netlist).read()
    cells = [m.group(2) for m in INSTANCE.finditer(text) if SEQUENTIAL.match(m.group(2))]
    if not cells:
        sys.exit(f"FAIL: no sequential cell found in {args.netlist}")
    copy, moved = rewrite(text, args.delay_ns)
    if moved < len(cells):
        sys.exit(f"FAIL: {moved} outputs moved for {len(cells)} sequential cells")
    with open(args.copy, "w") as handle:
        handle.write("`timescale 1ns / 1ps\n")
        handle.write(copy)
    print(f"- {len(cells)} sequential cells, {moved} outputs delayed by {args.delay_ns} ns in {args.copy}")


if __name__ == "__main__":
    main()
