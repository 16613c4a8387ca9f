#!/usr/bin/env python3

import argparse
import os
import re
import sys

REPORTS = [
    ("scan", "scan_cells.txt", ["placed", "scan"]),
    ("clock tree", "cts_cells.txt", ["scan", "tree", "split", "trunk", "repair_design", "repair_setup", "repair_hold",
                                     "legalized"]),
    ("global route", "grt_cells.txt", ["cts", "repair_design", "repair_setup", "repair_hold", "antennas"]),
    ("detailed route", "route_cells.txt", ["routed"]),
    ("ECO", "eco_cells.txt", ["routed", "repair_design", "repair_setup", "repair_hold", "repaired"]),
    ("closing ECO", "eco2_cells.txt", [f"round{n}_{step}" for n in (1, 2, 3)
                                       for step in ("extracted", "repair_design", "repair_setup", "repair_hold")
                                       if n < 3 or step == "extracted"]),
]
# The clock stage writes a trunk line only when it builds a designed clock structure (BACK_CLOCK_STRUCTURE=leaf or
# trunk).
# The closing ECO ends after the first round that finds nothing to repair: only its first extraction is sure.
OPTIONAL_LABELS = {"trunk"} | {f"round{n}_{step}" for n in (1, 2, 3)
                               for step in ("extracted", "repair_design", "repair_setup", "repair_hold")
                               if (n, step) != (1, "extracted")}
KINDS = ["all", "buffers", "inverters", "delay", "clock_gates", "flops", "ties", "antennas", "fill", "macros"]
STEPS = {
    "netlist": "synthesized netlist (``build/synth/stat.txt``)",
    "placed": "placement: port buffers, ties, electrical and timing repair, reset and scan-enable trees",
    "scan": "scan stitching: scan port buffers; unused ties and buffers removed",
    "tree": "clock tree: placement buffers on clock nets removed, branch drivers, trees, trunk",
    "split": "clock nets cut to 8 loads and 250 um",
    "trunk": "delay buffers that balance the clock branches",
    "repair_design": "electrical repair",
    "repair_setup": "setup repair",
    "repair_hold": "hold repair",
    "legalized": "legalization",
    "cts": "database of the clock tree stage",
    "antennas": "antenna diodes",
    "routed": "detailed route",
    "repaired": "edited nets routed again, antenna round",
}
for _round in (1, 2, 3):
    STEPS[f"round{_round}_extracted"] = f"round {_round}: database as extracted" + (
        "" if _round == 1 else ", after the last round's routes and antenna rounds")
    STEPS[f"round{_round}_repair_design"] = f"round {_round}: port register clock delays, SRAM input buffers, " \
        "electrical repair"
    STEPS[f"round{_round}_repair_setup"] = f"round {_round}: setup repair"
    STEPS[f"round{_round}_repair_hold"] = f"round {_round}: hold repair"

# SOURCES BY NAME
# The names that each stage gives to the instances that it adds. Buffers of electrical repair
# are sorted further by the net that their tree starts from.
NAMED = [
    ("antenna", re.compile(r"ANTENNA_\d+$|sram_diode_\w+_\d+$")),
    ("clock_copy", re.compile(r".*\.u_cell_copy_\d+$")),
    ("clock", re.compile(r"(clkbuf_.*|clkload\d+|delaybuf_\d+_\w*|clock_split_\d+|.*\.u_macro_clock_tap"
                         r"|.*\.u_macro_clock_feed|clock_leaf_\w+|reg_clock_leaf_\w+|clock_late_\d+|finish_late_\d+"
                         r"|clock_branch_\w+|clock_trunk_\w+|clock_delay_\w+|clock_idle_(?:leaf_\d+|feed_\w+|delay_\d+)|eco2_port_clk_\d+)$")),
    ("hold", re.compile(r"hold\d+$|finish_hold_\d+$")),
    ("setup", re.compile(r"rebuffer\d+$|split\d+$")),
    ("port", re.compile(r"input\d+$|output\d+$|scan_in_buffer_\d+$|scan_out_buffer_\d+$")),
    ("scan_enable", re.compile(r"scan_en_reg_clk_root$|scan_en_reg_clk_buffer_\d+$")),
    ("tie", re.compile(r"tie_iehi_\d+$|tie_ielo_\d+$")),
    ("electrical", re.compile(r"fanout\d+$|wire\d+$|load_slew\d+$|max_cap\d+$|max_length\d+$|eco2_sram_in_\d+$|finish_sram_in_\d+$")),
]
SOURCES = [
    ("synthesis", "names of the synthesized netlist", "synthesis"),
    ("tie", "``tie_iehi_N``, ``tie_ielo_N``", "placement (one tie cell for at most 8 neighbouring loads)"),
    ("port", "``inputN``, ``outputN``; ``scan_in_buffer_N``, ``scan_out_buffer_N``",
     "placement (``buffer_ports``); scan stitching"),
    ("electrical", "``fanoutN``, ``wireN``, ``load_slewN``, ``max_capN``, ``max_lengthN`` not on the trees below; "
     "``eco2_sram_in_N``, ``finish_sram_in_N``",
     "``repair_design`` at placement, clock tree, global route, ECO and closing ECO; the closing ECO's and the "
     "finish's buffers at SRAM inputs over their slew limit"),
    ("reset", "as electrical repair, on a net from ``u_rst_core`` or ``u_rst_reg``",
     "``repair_design`` at placement (the reset nets' own pass) and after it"),
    ("scan_enable", "as electrical repair, on a net from the ``scan_en`` port; ``scan_en_reg_clk_root``, "
     "``scan_en_reg_clk_buffer_N``",
     "``repair_design`` at placement (the scan enable's own pass) and after it; placement (the tree of the register "
     "port's scan enables)"),
    ("clock", "``clkbuf_*``, ``clkloadN``, ``delaybuf_N_*``, ``clock_split_N``, ``*.u_macro_clock_tap``, "
     "``*.u_macro_clock_feed``, ``clock_leaf_*``, ``reg_clock_leaf_*``, ``clock_late_N``, ``finish_late_N``, "
     "``clock_branch_*``, ``clock_trunk_*``, ``clock_delay_*``, ``clock_idle_leaf_N``, ``clock_idle_feed_*``, "
     "``clock_idle_delay_N``; ``eco2_port_clk_N``",
     "clock tree stage (leaf buffers, early-leaf buffers, branch drivers, trunk, branch delay buffers, tool's tree, "
     "net cuts, SRAM clock taps and their feeds, the idle gates' leaf buffers, feeds and delay buffers); closing ECO (delay at the clock pins of early port registers); finish (delay ahead of an early leaf cell)"),
    ("clock_copy", "``*.u_cell_copy_N``", "clock tree stage (a copy of a clock gate for each further cluster of "
     "its registers)"),
    ("setup", "``rebufferN``, ``splitN``",
     "``repair_timing -setup`` at placement, clock tree, global route, ECO and closing ECO"),
    ("hold", "``holdN``; ``finish_hold_N``", "``repair_timing -hold`` at clock tree, global route, ECO and closing ECO; "
     "the finish's delay cells at output ports that miss hold against sign-off's reference register"),
    ("antenna", "``ANTENNA_N``; ``sram_diode_STAGE_N``", "``repair_antennas`` at global route and in the antenna "
     "rounds of both ECO stages; a diode beside each SRAM input that a logic cell drives, at global route, after "
     "each ECO's repair and after the finish's SRAM input buffers"),
]
RESET_ROOTS = re.compile(r"(u_rst_core|u_rst_reg)\.")
SCAN_ENABLE_PORT = "scan_en"

COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ .*)?$")
NET_START = re.compile(r"- (\S+)(.*)$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
VERILOG_CELL = re.compile(r"\s+(sg13g2_\w+|RM_\w+)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\($")


def fail(message):
    print(f"cell_sources: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "").strip()


# SYNTHESIS STATISTICS
# The top module's table of Yosys's stat: the cell count, then each cell type with its count.
def read_stat(path):
    lines = read_lines(path)
    total, types = None, {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) == 3 and words[2] == "cells" and words[0].isdigit():
            if total is not None:
                fail(f"{path}:{number}: a second cell count")
            total = int(words[0])
        elif total is not None and len(words) == 3 and words[0].isdigit() and re.match(r"(sg13g2_|RM_)\w+$", words[2]):
            types[words[2]] = int(words[0])
    if total is None or not types:
        fail(f"{path}: no cell count")
    if sum(types.values()) != total:
        fail(f"{path}: cell types add up to {sum(types.values())}, not {total}")

    def kind(pattern):
        return sum(count for name, count in types.items() if re.match(pattern, name))

    return {"all": total, "buffers": kind(r"sg13g2_buf_"), "inverters": kind(r"sg13g2_inv_"),
            "delay": kind(r"sg13g2_dlygate"), "clock_gates": kind(r"sg13g2_s?lgcp_"),
            "flops": kind(r"sg13g2_s?df"), "ties": kind(r"sg13g2_tie"), "antennas": kind(r"sg13g2_antenna"),
            "fill": 0, "macros": kind(r"RM_")}


# STAGE REPORTS
# report_cell_counts in flow/back_common.tcl: a label, then each kind with its count.
def read_report(path, labels):
    rows = {}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words:
            continue
        label, pairs = words[0], words[1:]
        if len(pairs) != 2 * len(KINDS) or pairs[0::2] != KINDS or not all(value.isdigit() for value in pairs[1::2]):
            fail(f"{path}:{number}: line not parsed: {line}")
        rows[label] = dict(zip(KINDS, map(int, pairs[1::2])))
    missing = [label for label in labels if label not in rows and label not in OPTIONAL_LABELS]
    if missing:
        fail(f"{path}: no line for {', '.join(missing)}")
    return [(label, rows[label]) for label in labels if label in rows]


# LIBRARY PINS
# Output pins of every cell and macro, from the LEF files.
def read_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in read_lines(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                if words[1] == "OUTPUT":
                    outputs[macro].add(pin)
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    if not outputs:
        fail(f"no cell in {', '.join(paths)}")
    return outputs


# FINAL DATABASE
# Instances and their masters, and for each net its driver and its loads.
def add_terminal(net, instance, pin, instances, outputs, path, number):
    if instance == "PIN":
        # An input port drives its net; an output port is one of its loads.
        if net["driver"] is None:
            net["driver"] = ("port", pin)
        else:
            net["loads"].append(("port", pin))
        return
    master = instances.get(instance)
    if master is None:
        fail(f"{path}:{number}: net connects to unknown instance {instance}")
    if master not in outputs:
        fail(f"{path}:{number}: master {master} is in no LEF")
    if pin in outputs[master]:
        if net["driver"] is not None and net["driver"][0] == "port":
            net["loads"].append(net["driver"])
        net["driver"] = (instance, pin)
    else:
        net["loads"].append((instance, pin))


def read_def(path, outputs):
    lines = read_lines(path)
    instances, nets = {}, {}
    section = None
    net = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if section is None:
            if line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            continue
        if line in ("END COMPONENTS", "END NETS"):
            section = None
            net = None
            continue
        if section == "components":
            if line.startswith("- "):
                match = COMPONENT.match(line)
                if not match:
                    fail(f"{path}:{number}: component not parsed: {line}")
                instances[plain(match.group(1))] = match.group(2)
            elif not line.startswith("+") and line != ";":
                fail(f"{path}:{number}: line not parsed in COMPONENTS: {line}")
            continue
        # A net's connections come first; its options and routes (from the first '+') end them.
        if line.startswith("- "):
            match = NET_START.match(line)
            net = {"driver": None, "loads": []}
            nets[plain(match.group(1))] = net
            connecting = True
            line = match.group(2)
        elif net is None:
            fail(f"{path}:{number}: line outside a net: {line}")
        if line.startswith("NEW"):
            connecting = False
        if connecting:
            text, plus, options = line.partition("+")
            connecting = not plus
            text = text.rstrip(";").strip()
            found = CONNECTION.findall(text)
            if CONNECTION.sub("", text).strip():
                fail(f"{path}:{number}: connection not parsed: {line}")
            for instance, pin in found:
                add_terminal(net, plain(instance), pin, instances, outputs, path, number)
        if line.endswith(";"):
            net = None
    if not instances:
        fail(f"{path}: no COMPONENTS section")
    if not nets:
        fail(f"{path}: no NETS section")
    return instances, nets


# SYNTHESIZED NETLIST
def read_netlist(path):
    names = set()
    for line in read_lines(path):
        match = VERILOG_CELL.match(line)
        if match:
            names.add(plain(match.group(2)))
    if not names:
        fail(f"{path}: no cell instance")
    return names


def is_buffer(master):
    return re.match(r"sg13g2_(buf|inv)_\d+$", master) is not None


# TREE ROOTS
# Back from a buffer's input through buffers and inverters to the first other driver or port.
def root_of(instance, instances, input_net, nets, memo):
    seen = []
    current = instance
    while True:
        if current in memo:
            root = memo[current]
            break
        seen.append(current)
        net = nets.get(input_net.get(current))
        if net is None or net["driver"] is None:
            root = ("undriven", current)
            break
        driver = net["driver"]
        if driver[0] == "port":
            root = driver
            break
        if not is_buffer(instances[driver[0]]):
            root = driver
            break
        current = driver[0]
        if current in seen:
            fail(f"buffer loop through {current}")
    for name in seen:
        memo[name] = root
    return root


def classify(instances, nets, synthesized):
    input_net = {}
    for name, net in nets.items():
        for instance, pin in net["loads"]:
            if pin == "A" and instance in instances and is_buffer(instances[instance]):
                input_net[instance] = name
    sources = {key: [] for key, _, _ in SOURCES}
    fill, macros, unknown = [], [], []
    memo = {}
    for name, master in instances.items():
        if master.startswith("sg13g2_fill_") or master.startswith("sg13g2_decap_"):
            fill.append(name)
            continue
        if not master.startswith("sg13g2_"):
            macros.append(name)
            continue
        for key, pattern in NAMED:
            if pattern.match(name):
                break
        else:
            key = "synthesis" if name in synthesized else None
        if key is None:
            unknown.append(name)
            continue
        if key == "electrical":
            root = root_of(name, instances, input_net, nets, memo)
            if root[0] == "port" and root[1] == SCAN_ENABLE_PORT:
                key = "scan_enable"
            elif root[0] != "port" and RESET_ROOTS.match(root[0]):
                key = "reset"
        sources[key].append(name)
    if unknown:
        fail(f"{len(unknown)} instances of no known source, the first: {', '.join(sorted(unknown)[:5])}")
    return sources, fill, macros


def check(condition, message):
    if not condition:
        fail(f"the final database and the stage reports disagree: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--stat", required=True, help="synthesis statistics (stat.txt)")
    parser.add_argument("--reports", required=True, help="folder of the back end's *_cells.txt")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--label", help="the build's name in the table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    synthesis = read_stat(args.stat)
    reports = [(stage, read_report(os.path.join(args.reports, file), labels)) for stage, file, labels in REPORTS]
    outputs = read_outputs(args.lef)
    synthesized = read_netlist(args.netlist)
    instances, nets = read_def(args.def_file, outputs)
    sources, fill, macros = classify(instances, nets, synthesized)

    # AGREEMENT WITH THE LAST REPORT
    last = reports[-1][1][-1][1]
    counts = {key: len(names) for key, names in sources.items()}
    cells = sum(counts.values())
    masters = {key: [instances[name] for name in names] for key, names in sources.items()}
    # The finish writes no count of its own: the cells that it adds by name (finish_late_N ahead of an early
    # leaf cell, finish_hold_N ahead of an output buffer, finish_sram_in_N at an SRAM input over its slew
    # limit, sram_diode_finish_N at an SRAM input) come after the closing ECO's last report.
    finish_added = sum(bool(re.match(r"finish_(late|hold|sram_in)_\d+$|sram_diode_finish_\d+$", name))
                       for names in sources.values() for name in names)
    finish_diodes = sum(bool(re.match(r"sram_diode_finish_\d+$", name)) for name in sources["antenna"])
    finish_delay = sum(bool(re.match(r"finish_hold_\d+$", name)) for names in sources.values() for name in names)
    check(cells - finish_added + len(macros) == last["all"],
          f"{cells} cells ({finish_added} added by the finish) and {len(macros)} macros, report {last['all']}")
    check(len(macros) == last["macros"], f"{len(macros)} macros, report {last['macros']}")
    check(counts["antenna"] - finish_diodes == last["antennas"],
          f"{counts['antenna']} antenna cells ({finish_diodes} added by the finish), report {last['antennas']}")
    check(counts["tie"] == last["ties"], f"{counts['tie']} tie cells, report {last['ties']}")
    delay = sum(master.startswith("sg13g2_dlygate") for names in masters.values() for master in names)
    hold_delay = sum(master.startswith("sg13g2_dlygate") for master in masters["hold"])
    check(delay == hold_delay == last["delay"] + finish_delay, f"{delay} delay cells, {hold_delay} of hold repair, "
                                                 f"report {last['delay']}")
    flops = sum(bool(re.match(r"sg13g2_s?df", master)) for master in masters["synthesis"])
    check(flops == last["flops"], f"{flops} synthesized flops, report {last['flops']}")

    label = args.label or args.def_file
    lines = [
        f".. Generated by scripts/cell_sources.py from {label}, the synthesized netlist and the stage reports "
        "(build/back/reports/*_cells.txt); do not edit.",
        "",
        f".. list-table:: Sources of the placed standard cells after routing, {label}",
        "   :header-rows: 1",
        "",
        "   * - source",
        "     - instance names",
        "     - added by",
        "     - cells",
        "     - share",
    ]
    titles = {"synthesis": "synthesis", "tie": "ties", "port": "port buffers", "electrical": "electrical repair",
              "reset": "reset trees", "scan_enable": "scan-enable tree", "clock": "clock tree",
              "clock_copy": "clock gate copies",
              "setup": "setup repair", "hold": "hold repair", "antenna": "antenna diodes"}
    for key, names, added in SOURCES:
        lines += [
            f"   * - {titles[key]}",
            f"     - {names}",
            f"     - {added}",
            f"     - {counts[key]:,}",
            f"     - {100.0 * counts[key] / cells:.1f}%",
        ]
    lines += [
        "   * - all standard cells",
        "     -",
        "     -",
        f"     - {cells:,}",
        "     - 100.0%",
        "",
        f"The final database also holds {len(macros):,} SRAM macros and {len(fill):,} fill cells, which the table "
        "leaves out. Of the synthesized cells "
        f"{flops:,} are flops and {sum(m == 'sg13g2_slgcp_1' for m in masters['synthesis']):,} clock gates.",
        "",
        ".. list-table:: Instances after each step, stage reports",
        "   :header-rows: 1",
        "",
        "   * - stage",
        "     - step",
        "     - instances",
        "     - change",
        "     - buffers",
        "     - inverters",
        "     - delay cells",
        "     - ties",
        "     - antenna cells",
    ]
    previous = previous_row = None
    # A stage's first line restates the database that it read; it is shown only when it differs.
    for stage, rows in [("synthesis", [("netlist", synthesis)])] + reports:
        for index, (step, row) in enumerate(rows):
            if index == 0 and len(rows) > 1 and row == previous_row:
                continue
            change = "" if previous is None else f"{row['all'] - previous:+,}"
            previous = row["all"]
            previous_row = row
            lines += [
                f"   * - {stage}",
                f"     - {STEPS.get(step, step)} (``{step}``)",
                f"     - {row['all']:,}",
                f"     - {change}",
                f"     - {row['buffers']:,}",
                f"     - {row['inverters']:,}",
                f"     - {row['delay']:,}",
                f"     - {row['ties']:,}",
                f"     - {row['antennas']:,}",
            ]
    lines.append("")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    for key, _, _ in SOURCES:
        print(f"{titles[key]:<18} {counts[key]:>8,}")
    print(f"{'all':<18} {cells:>8,}  (macros {len(macros)}, fill {len(fill):,} left out)")


if __name__ == "__main__":
    main()
