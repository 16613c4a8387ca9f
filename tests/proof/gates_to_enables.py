#!/usr/bin/env python3
"""Write a copy of an RTL module in which every clk_gate instance becomes a clock enable.

The formal flow (yosys and SymbiYosys without multiclock) takes one solver step per clock cycle and updates
every flop in every step, whatever drives its clock pin. A flop behind a clock gate would therefore load in
every cycle. The copy clocks such a flop from the gate's source clock and loads it only when the gate opens:

    clk_gate u (.clk(clk), .enable(E), .test_enable(T), .gated_clk(G));   becomes   assign G = (E) || (T);
    always_ff @(posedge G ...)                                              becomes   always_ff @(posedge clk iff G ...)

rtl/clk_gate.sv wraps sg13g2_slgcp_1. Its latch is open while CLK is low and passes GATE or SCE, so the gated
clock rises in exactly the cycles in which enable or test_enable is high at the rising edge of clk. The flop
with `iff` loads in the same cycles. A formal-only model of clk_gate cannot give this, because such a model can
only drive a clock net, and the flops that the net clocks are in the module itself. A latch model of the cell
with multiclock would also be exact, but it takes two solver steps a cycle and needs inputs held over each
half cycle.

Every other line of the module is copied unchanged and keeps its line number. A note follows the module. The
script stops with an error when rtl/clk_gate.sv no longer wraps that cell with those pins, when an instance has
other ports, when a gated clock drives no flop, or when a flop is left on a clock other than the gate's source
clock. --mutation FILE replaces one text of the module by another before the rewrite. FILE holds the old text,
a line '=>' and the new text. The proof's bad inputs use it.
"""

import argparse
import re
import sys


def fail(message):
    print(f"gates_to_enables: {message}", file=sys.stderr)
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def check_gate_module(path):
    """rtl/clk_gate.sv must still be the wrapper of the kit's latch-based gate with these pins."""
    text = " ".join(strip_comments(open(path).read()).split())
    wanted = ("sg13g2_slgcp_1 u_cell ( .CLK(clk), .GATE(enable), .SCE(test_enable), .GCLK(gated_clk) );")
    if wanted not in text:
        fail(f"{path} is not the wrapper of sg13g2_slgcp_1 that this rewrite assumes")
    if len(re.findall(r"\bmodule\b", text)) != 1 or "assign" in text or "always" in text:
        fail(f"{path} holds more than the one wrapped cell")


def closing_paren(text, start):
    """Index of the parenthesis that closes the one at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced parentheses")


def split_top(text):
    """Split at the commas that are outside parentheses."""
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return [part.strip() for part in parts]


def rewrite(text):
    gates = []
    out = ""
    position = 0
    for match in re.finditer(r"\bclk_gate\s+(\w+)\s*\(", text):
        if match.start() < position:
            continue
        open_index = match.end() - 1
        close_index = closing_paren(text, open_index)
        tail = re.match(r"\s*;", text[close_index + 1:])
        if not tail:
            fail(f"instance {match.group(1)} does not end with ';'")
        ports = {}
        for connection in split_top(text[open_index + 1:close_index]):
            port = re.fullmatch(r"\.(\w+)\s*\((.*)\)", connection, flags=re.S)
            if not port:
                fail(f"instance {match.group(1)}: connection '{connection}' is not by name")
            ports[port.group(1)] = " ".join(port.group(2).split())
        if set(ports) != {"clk", "enable", "test_enable", "gated_clk"}:
            fail(f"instance {match.group(1)} has the ports {sorted(ports)}")
        gates.append((match.group(1), ports))
        out += text[position:match.start()]
        out += f"assign {ports['gated_clk']} = ({ports['enable']}) || ({ports['test_enable']});"
        # blank lines in place of the instance's lines keep the line numbers of the RTL
        out += "\n" * text[match.start():close_index + 1 + tail.end()].count("\n")
        position = close_index + 1 + tail.end()
    out += text[position:]
    if not gates:
        fail("no clk_gate instance found")

    for name, ports in gates:
        pattern = r"@\(\s*posedge\s+" + re.escape(ports["gated_clk"]) + r"(?=\s|\))"
        out, count = re.subn(pattern, f"@(posedge {ports['clk']} iff {ports['gated_clk']}", out)
        if count == 0:
            fail(f"the clock of {name} ({ports['gated_clk']}) drives no always_ff")
        print(f"gates_to_enables: {name}: {ports['gated_clk']} loads when ({ports['enable']}) || "
              f"({ports['test_enable']}), {count} always_ff", file=sys.stderr)

    sources = {ports["clk"] for _, ports in gates}
    code = strip_comments(out)
    for clock in re.findall(r"\bposedge\s+([\w\[\]\.]+)", code):
        if clock not in sources:
            fail(f"a flop is left on the clock '{clock}'")
    if re.search(r"\bclk_gate\b", code):
        fail("a clk_gate instance is left")
    return out


def mutate(text, path):
    parts = open(path).read().split("\n=>\n")
    if len(parts) != 2:
        fail(f"{path} must hold the old text, a line '=>' and the new text")
    old, new = (part.strip("\n") for part in parts)
    count = text.count(old)
    if count != 1:
        fail(f"{path}: the old text occurs {count} times, not once")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", help="module to copy, for example rtl/read_side.sv")
    parser.add_argument("gate", help="rtl/clk_gate.sv")
    parser.add_argument("output")
    parser.add_argument("--mutation", help="file with an old text, a line '=>' and the new text")
    args = parser.parse_args()

    check_gate_module(args.gate)
    text = open(args.rtl).read()
    if args.mutation:
        text = mutate(text, args.mutation)
    note = (f"// Generated by tests/proof/gates_to_enables.py from {args.rtl}"
              + (f" with the mutation {args.mutation}" if args.mutation else "")
              + "; clock gates turned into enables.\n")
    with open(args.output, "w") as handle:
        handle.write(rewrite(text) + note)


if __name__ == "__main__":
    main()
