#!/usr/bin/env python3

import re
import sys

GROUPS = [
    ("trackers and packers", 10600, {"u_tracker", "u_packer"}),
    ("read side", 9000, {"u_read"}),
    ("crossbar", 8600, {"u_xbar"}),
    ("scheduler, outputs, BIST and register port", 5700,
     {"u_sched", "u_bank", "u_bist_cmp", "u_out", "u_bist", "u_reg", "u_ref", "u_rst_core", "u_rst_reg", ""}),
]
TOTAL_ESTIMATE = 34000
HIERARCHY_ONLY = {"u_slice"}
MACRO_PREFIX = "RM_IHPSG13_"
CELL_PREFIX = "sg13g2_"
BUFFERS_AND_TIES = re.compile(r"sg13g2_(buf_\d+|tiehi|tielo)$")
REGISTERS = re.compile(r"sg13g2_s?df")

NAME = r"(?:\\\S+ |[A-Za-z_][\w$]*)"
LINE_KINDS = [
    ("blank", re.compile(r"\s*$")),
    ("comment", re.compile(r"\s*/\*.*\*/\s*$")),
    ("module", re.compile(r"module " + NAME + r"\s*\(.*\);$")),
    ("declaration", re.compile(r"\s+(?:input|output|inout|wire|reg)\s+(?:\[\d+:\d+\]\s+)?" + NAME + r"\s*;$")),
    ("cell", re.compile(r"\s+(?P<type>[A-Za-z_]\w*)\s+(?P<name>" + NAME + r")\s*\($")),
    ("pin", re.compile(r"\s+\.\w+\(.*\),?$")),
    ("cell_end", re.compile(r"\s+\);$")),
    ("assign", re.compile(r"\s+assign\s+.+\s=\s.+;$")),
    ("endmodule", re.compile(r"endmodule\s*$")),
]


def fail(message):
    print(f"cell_count: {message}", file=sys.stderr)
    sys.exit(1)


# The unit is the first instance u_* in the name below the bank slice; top-level glue has none.
def unit_of(name):
    path = name.lstrip("\\").rstrip().split(".")[:-1]
    for part in path:
        if part.startswith("u_") and part not in HIERARCHY_ONLY:
            return part
    return ""


def count(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units, registers, macros, buffers, modules = {}, {}, 0, 0, 0
    register_groups = {}
    in_cell = False
    for number, line in enumerate(text.splitlines(), 1):
        for kind, pattern in LINE_KINDS:
            found = pattern.match(line)
            if found:
                break
        else:
            fail(f"{path}:{number}: line not parsed: {line[:120]}")
        if kind == "module":
            modules += 1
        elif kind == "cell":
            in_cell = True
            cell_type, name = found["type"], found["name"]
            if cell_type.startswith(MACRO_PREFIX):
                macros += 1
            elif cell_type.startswith(CELL_PREFIX):
                unit = unit_of(name)
                units[unit] = units.get(unit, 0) + 1
                if REGISTERS.match(cell_type):
                    registers[unit] = registers.get(unit, 0) + 1
                    group = register_group(name)
                    register_groups[group] = register_groups.get(group, 0) + 1
                buffers += bool(BUFFERS_AND_TIES.match(cell_type))
            else:
                fail(f"{path}:{number}: cell {name.strip()} of unmapped type {cell_type}")
        elif kind == "pin" and not in_cell:
            fail(f"{path}:{number}: pin outside a cell")
        elif kind == "cell_end":
            in_cell = False
    if modules != 1:
        fail(f"{path}: {modules} modules; a flat netlist has one")
    known = set().union(*(members for _, _, members in GROUPS))
    unknown = sorted(set(units) - known)
    if unknown:
        fail(f"{path}: cells in units of no group: {', '.join(unknown)}")
    groups = [sum(units.get(unit, 0) for unit in members) for _, _, members in GROUPS]
    flops = [sum(registers.get(unit, 0) for unit in members) for _, _, members in GROUPS]
    return groups, flops, macros, buffers, register_groups


# A register group is a register's name in its unit, over every instance of the unit and every
# bit: g_slice[3].u_slice.g_input[1].u_read.buf_word[2][17]_reg counts for u_read.buf_word.
def register_group(name):
    path = name.lstrip("\\").rstrip().split(".")
    register = re.sub(r"(\[\d+\])*_reg$", "", path[-1])
    units = [part for part in path[:-1] if part.startswith("u_") and part not in HIERARCHY_ONLY]
    return ".".join(units[-1:] + [register])


def main(arguments):
    rst = "--rst" in arguments
    registers_shown = 0
    if "--registers" in arguments:
        at = arguments.index("--registers")
        if at + 1 >= len(arguments) or not arguments[at + 1].isdigit():
            fail("--registers needs a count")
        registers_shown = int(arguments[at + 1])
        arguments = arguments[:at] + arguments[at + 2:]
    inputs = [argument for argument in arguments if argument != "--rst"]
    if not inputs:
        fail("usage: cell_count.py [--rst] [--registers N] [LABEL=]NETLIST ...")
    rows = []
    for argument in inputs:
        label, _, path = argument.rpartition("=")
        rows.append((label or path, *count(path)))

    if rst:
        header = ["depth"] + [name for name, _, _ in GROUPS] + ["total", "buffers and ties"]
        body = [[label] + [f"{value:,}" for value in groups] + [f"{sum(groups):,}", f"{buffers:,}"]
                for label, groups, _, _, buffers, _ in rows]
        body.append(["estimate"] + [f"{estimate:,}" for _, estimate, _ in GROUPS] + [f"{TOTAL_ESTIMATE:,}", ""])
        widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
        rule = " ".join("=" * width for width in widths)
        print(rule)
        print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        print(rule)
        for row in body:
            print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        print(rule)
        return

    for label, groups, flops, macros, buffers, register_groups in rows:
        print(label)
        print(f"  {'group':<44} {'cells':>8} {'estimate':>9} {'ratio':>6} {'flops':>7}")
        for (name, estimate, _), value, registers in zip(GROUPS, groups, flops):
            print(f"  {name:<44} {value:>8,} {estimate:>9,} {value / estimate:>6.2f} {registers:>7,}")
        total = sum(groups)
        print(f"  {'total':<44} {total:>8,} {TOTAL_ESTIMATE:>9,} {total / TOTAL_ESTIMATE:>6.2f} {sum(flops):>7,}")
        print(f"  {'of which buffers and ties':<44} {buffers:>8,}")
        print(f"  {'SRAM macros':<44} {macros:>8,}")
        if registers_shown:
            print("  largest register groups (flops over every instance and bit)")
            ranked = sorted(register_groups.items(), key=lambda item: (-item[1], item[0]))
            for group, flop_count in ranked[:registers_shown]:
                print(f"    {group:<42} {flop_count:>8,}")


if __name__ == "__main__":
    main(sys.argv[1:])
