import argparse
import os
import re
import sys

import odb

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
NEAR_UM = 10.0


def overlaps(a, b):
    return min(a[2], b[2]) >= max(a[0], b[0]) and min(a[3], b[3]) >= max(a[1], b[1])


def pin_boxes(iterm):
    """The pin's placed box, on each layer of its shapes; the SRAM's signal pins are single squares."""
    box = iterm.getBBox()
    layers = {shape.getTechLayer().getName() for mpin in iterm.getMTerm().getMPins() for shape in mpin.getGeometry()}
    return [(layer, (box.xMin(), box.yMin(), box.xMax(), box.yMax())) for layer in sorted(layers)]


def wire_shapes(net):
    """The routed net's wires and vias as (layers, box in dbu)."""
    wire = net.getWire()
    shapes = []
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = [via.getBottomLayer().getName(), via.getTopLayer().getName()]
            else:
                layers = [shape.getTechLayer().getName()]
            shapes.append((layers, box))
    return shapes


def read_markers(path):
    """Router markers as (type, layer, box in dbu) from a detailed_route -output_drc file."""
    markers = []
    kind = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*violation type:\s*(.+)", line)
            if found:
                kind = found.group(1).strip()
                continue
            found = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", line)
            if found:
                box = tuple(float(value) for value in found.groups()[:4])
                markers.append((kind, found.group(5), box))
    return markers


def main():
    parser = argparse.ArgumentParser(description="Counts the SRAM signal pins that a routed database reaches, and the router's markers at the pin edges.")
    parser.add_argument("database")
    parser.add_argument("--drc", help="the router's marker file")
    parser.add_argument("--report", help="write the summary here too")
    args = parser.parse_args()
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.database) is None:
        print(f"FAIL: cannot read {args.database}")
        return 1
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    if not macros:
        print("FAIL: no SRAM in the database")
        return 1
    pins = 0
    reached = 0
    missed = []
    edges = []
    for inst in macros:
        box = inst.getBBox()
        edge_x = box.xMax() if inst.getOrient() == "R90" else box.xMin()
        edges.append((edge_x, box.yMin(), box.yMax()))
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            pins += 1
            boxes = pin_boxes(iterm)
            shapes = wire_shapes(net)
            if any(layer in layers and overlaps(pin, shape) for layer, pin in boxes for layers, shape in shapes):
                reached += 1
            else:
                missed.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    lines = [f"macro signal pins: {pins}", f"reached by a wire: {reached}", f"not reached: {len(missed)}"]
    near = []
    if args.drc:
        if not os.path.exists(args.drc):
            print(f"FAIL: no marker file {args.drc}")
            return 1
        markers = read_markers(args.drc)
        limit = NEAR_UM * dbu
        for kind, layer, box in markers:
            x0, y0, x1, y1 = (value * dbu for value in box)
            if any(abs((x0 + x1) / 2 - edge_x) <= limit and y0 <= top and y1 >= bottom
                   for edge_x, bottom, top in edges):
                near.append(f"{kind} on {layer} at ({box[0]:.2f}, {box[1]:.2f})")
        lines.append(f"router markers: {len(markers)}, within {NEAR_UM:g} um of a pin edge: {len(near)}")
    lines += [f"missed {name}" for name in missed[:20]]
    lines += [f"marker {text}" for text in near[:20]]
    verdict = "PASS" if not missed and not near and pins else "FAIL"
    lines.append(f"{verdict}: pin access to the turned SRAMs")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
