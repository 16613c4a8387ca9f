import argparse
import re
import sys

import odb

SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
KEEPOUT = (0.0, 0.525, 0.2, 0.775)
KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# The outline is sized so that the routed cells fill 53%. At the floorplan the synthesized cells
# times the measured cell growth (PNR_CHECK_GROWTH, flow/pnr.mk) are checked with --growth and
# --utilization 52 54; a placed database lies between the floorplan's share and the routed plan, where the
# per-region table holds the density limit.
UTILIZATION = (40.0, 53.5)
TAPS = {"north": (1 / 6, 1 / 2, 5 / 6), "south": (1 / 6, 5 / 6)}
TAP_OFFSET = 20.0
TAP_WIDTH = 30.0
ASPECT = 1.4
PLANNED_UTILIZATION = 0.53


def wire_shapes(wire):
    """A routed wire's shapes as (layer or None for a via, box in dbu)."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            layer = None if shape.isVia() else shape.getTechLayer()
            yield layer, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


class Checker:
    def __init__(self, path, utilization, growth):
        self.db = odb.dbDatabase.create()
        if odb.read_db(self.db, path) is None:
            raise SystemExit(f"FAIL: cannot read {path}")
        self.block = self.db.getChip().getBlock()
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()
        self.failures = []
        self.passes = []
        self.utilization = utilization
        self.growth = growth

    def um(self, value):
        return value / self.dbu

    def judge(self, name, problems, figure=""):
        if problems:
            shown = "; ".join(problems[:5]) + (f"; and {len(problems) - 5} more" if len(problems) > 5 else "")
            self.failures.append(f"{name}: {shown}")
        else:
            self.passes.append(f"{name}" + (f": {figure}" if figure else ""))

    def keepout_box(self):
        width, height = self.die.dx(), self.die.dy()
        return tuple(round(f * (width if i % 2 == 0 else height)) for i, f in enumerate(KEEPOUT))

    @staticmethod
    def overlaps(a, b):
        return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])

    @staticmethod
    def box(rect):
        return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().getName() == SRAM]

    # OUTLINE AND UTILIZATION
    def check_outline(self):
        ratio = self.die.dx() / self.die.dy()
        problems = [] if abs(ratio - ASPECT) < 0.005 else [f"width to height {ratio:.4f}, {ASPECT} planned"]
        self.judge("outline", problems, f"{self.um(self.die.dx()):.2f} x {self.um(self.die.dy()):.2f} um, ratio {ratio:.4f}")

    def check_utilization(self):
        # fill cells (CORE SPACER) hold no logic and do not count
        cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in self.block.getInsts()
                    if inst.getMaster().isCore() and inst.getMaster().getType() != "CORE_SPACER")
        macros = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in self.macros())
        k = self.keepout_box()
        c = self.box(self.core)
        keepout = max(0, min(k[2], c[2]) - max(k[0], c[0])) * max(0, min(k[3], c[3]) - max(k[1], c[1]))
        free = self.core.dx() * self.core.dy() - macros - keepout
        value = 100.0 * cells * self.growth / free
        low, high = self.utilization
        problems = [] if low <= value <= high else [f"{value:.2f}%, outside {low} to {high}%"]
        width, height = self.outline_for(cells * self.growth, macros)
        grown = "" if self.growth == 1.0 else f" with cell growth {self.growth:.3f}"
        self.judge("utilization", problems, f"{value:.2f}%{grown} (cells {cells / self.dbu**2:.0f} um2 over {free / self.dbu**2:.0f} um2); "
                   f"{PLANNED_UTILIZATION:.0%} needs an outline of {width:.0f} x {height:.0f} um")

    def outline_for(self, cells, macros):
        """Die width and height (um) at the plan's aspect ratio, with this database's core margins, at which
        the given cell area fills the core less macros and keep-out to the planned utilization."""
        margin_x = self.um(self.core.xMin() - self.die.xMin())
        margin_y = self.um(self.core.yMin() - self.die.yMin())
        need = cells / self.dbu**2 / PLANNED_UTILIZATION + macros / self.dbu**2
        low, high = 100.0, 100000.0
        for _ in range(100):
            height = (low + high) / 2
            width = ASPECT * height
            core = (width - 2 * margin_x) * (height - 2 * margin_y)
            keepout = (KEEPOUT[2] * width - margin_x) * (KEEPOUT[3] - KEEPOUT[1]) * height
            if core - keepout < need:
                low = height
            else:
                high = height
        return ASPECT * high, high

    # KEEP-OUT
    def check_keepout(self):
        expected = self.keepout_box()
        slack = round(4 * self.dbu)
        problems = []
        blockages = [self.box(b.getBBox()) for b in self.block.getBlockages()]

        def covers(box):
            return (box[0] <= expected[0] + slack and box[1] <= expected[1] + slack
                    and box[2] >= expected[2] - slack and box[3] >= expected[3] - slack)

        found = [b for b in blockages if covers(b)]
        if not found:
            problems.append("no placement blockage covers the keep-out")
        actual = found[0] if found else expected
        for layer in KEEPOUT_LAYERS:
            if not any(o.getBBox().getTechLayer().getName() == layer and covers(self.box(o.getBBox()))
                       for o in self.block.getObstructions()):
                problems.append(f"no obstruction on {layer}")
        inner = (actual[0] + 1, actual[1] + 1, actual[2] - 1, actual[3] - 1)
        for inst in self.block.getInsts():
            if self.overlaps(self.box(inst.getBBox()), inner):
                problems.append(f"instance {inst.getName()} inside")
        for row in self.block.getRows():
            if self.overlaps(self.box(row.getBBox()), inner):
                problems.append(f"row {row.getName()} inside")
        for bterm in self.block.getBTerms():
            for bpin in bterm.getBPins():
                for shape in bpin.getBoxes():
                    if self.overlaps(self.box(shape), inner):
                        problems.append(f"pin {bterm.getName()} inside")
        for net in self.block.getNets():
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if self.overlaps(self.box(shape), inner):
                        problems.append(f"{net.getName()} supply {'via' if shape.isVia() else 'wire'} inside")
                        break
            wire = net.getWire()
            if wire is not None:
                for layer, box in wire_shapes(wire):
                    if self.overlaps(box, inner):
                        problems.append(f"{net.getName()} {'wire' if layer else 'via'} inside")
                        break
        self.judge("keep-out", problems, "x {:.2f} to {:.2f}, y {:.2f} to {:.2f} um, blocked and empty".format(
            *(self.um(v) for v in (actual[0], actual[2], actual[1], actual[3]))))

    # MACROS
    def channel_rows(self):
        """Per row, the channels as (west pin edge, east pin edge) and the banks of each pair."""
        middle = (self.core.yMin() + self.core.yMax()) / 2
        rows = {"north": [], "south": []}
        for inst in self.macros():
            row = "north" if inst.getBBox().yMin() > middle else "south"
            rows[row].append(inst)
        channels = {}
        for row, insts in rows.items():
            insts.sort(key=lambda inst: inst.getBBox().xMin())
            channels[row] = []
            for west, east in zip(insts[0::2], insts[1::2]):
                channels[row].append((west.getBBox().xMax(), east.getBBox().xMin(), west, east))
        return channels

    def bank(self, inst):
        found = re.search(r"g_slice\\?\[(\d+)\\?\]", inst.getName())
        return int(found.group(1)) if found else None

    def check_macros(self):
        problems = []
        macros = self.macros()
        if len(macros) != 16:
            problems.append(f"{len(macros)} macros, 16 expected")
        grid = self.tech.getManufacturingGrid()
        site = None
        for row in self.block.getRows():
            site = row.getSite()
            break
        boxes = []
        for inst in macros:
            box = self.box(inst.getBBox())
            name = inst.getName()
            if inst.getOrient() not in ("R90", "R270"):
                problems.append(f"{name} is {inst.getOrient()}, not turned")
            if any(value % grid for value in box):
                problems.append(f"{name} off the manufacturing grid")
            if site is not None and ((box[0] - self.core.xMin()) % site.getWidth()
                                     or (box[1] - self.core.yMin()) % site.getHeight()):
                problems.append(f"{name} off the site and row grid")
            if not (box[0] >= self.core.xMin() and box[1] >= self.core.yMin()
                    and box[2] <= self.core.xMax() and box[3] <= self.core.yMax()):
                problems.append(f"{name} outside the core")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                problems.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
            if any(self.overlaps(box, other) for other in boxes):
                problems.append(f"{name} overlaps another macro")
            boxes.append(box)
        keepout = self.keepout_box()
        for row, channels in self.channel_rows().items():
            if len(channels) != 4:
                problems.append(f"{len(channels)} pairs in the {row} row")
            for k, (x0, x1, west, east) in enumerate(channels):
                if west.getOrient() != "R90" or east.getOrient() != "R270":
                    problems.append(f"{row} pair {k}: pin edges do not face the channel")
                first = 4 * k + (0 if row == "north" else 2)
                if (self.bank(west), self.bank(east)) != (first, first + 1):
                    problems.append(f"{row} channel {k} holds banks {self.bank(west)} and {self.bank(east)}, "
                                    f"{first} and {first + 1} planned")
            if row == "north" and channels and channels[0][2].getBBox().xMin() < keepout[2]:
                problems.append("the north row reaches over the keep-out")
        self.judge("macros", problems, "16 turned, pin edges facing their channels, banks as planned")

    # PINS
    def pin_boxes(self, bterm):
        return [(shape.getTechLayer().getName(), self.box(shape)) for bpin in bterm.getBPins() for shape in bpin.getBoxes()]

    def side(self, box):
        die = self.box(self.die)
        sides = []
        if box[3] >= die[3]:
            sides.append("north")
        if box[1] <= die[1]:
            sides.append("south")
        if box[2] >= die[2]:
            sides.append("east")
        if box[0] <= die[0]:
            sides.append("west")
        return sides

    def check_pins(self):
        problems = []
        channels = self.channel_rows()
        keepout = self.keepout_box()
        spans = {}
        for i in range(4):
            spans[("in", i)] = (self.core.xMin(), keepout[2])
        for k, (x0, x1, _, _) in enumerate(channels["north"]):
            for i in range(8 * k, 8 * k + 8):
                spans.setdefault(("in", i), (x0, x1))
        for k, (x0, x1, _, _) in enumerate(channels["south"]):
            for i in range(4 * k, 4 * k + 4):
                spans[("out", i)] = (x0, x1)
        order = {"north": [], "south": []}
        count = 0
        for bterm in self.block.getBTerms():
            name = bterm.getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            count += 1
            shapes = self.pin_boxes(bterm)
            if not shapes:
                problems.append(f"{name} not placed")
                continue
            layer, box = shapes[0]
            if layer not in SIGNAL_LAYERS:
                problems.append(f"{name} on {layer}")
            sides = self.side(box)
            bus = re.match(r"(rx|tx)_(data|valid)\[(\d+)\]", name)
            if bus:
                expected = "north" if bus.group(1) == "rx" else "south"
                index = int(bus.group(3)) // (20 if bus.group(2) == "data" else 1)
                lo, hi = spans[("in" if bus.group(1) == "rx" else "out", index)]
                centre = (box[0] + box[2]) / 2
                if not lo <= centre <= hi:
                    problems.append(f"{name} at x = {self.um(centre):.2f} um, outside "
                                    f"{self.um(lo):.2f} to {self.um(hi):.2f} um")
                order[expected].append((centre, index, name))
            else:
                expected = "east"
                band = (channels["south"][0][2].getBBox().yMax(), channels["north"][0][2].getBBox().yMin())
                centre = (box[1] + box[3]) / 2
                if not band[0] <= centre <= band[1]:
                    problems.append(f"{name} at y = {self.um(centre):.2f} um, beside no band")
            if sides != [expected]:
                problems.append(f"{name} on the {'/'.join(sides) or 'inside'} edge, {expected} planned")
        if count == 0:
            problems.append("no signal pins")
        for edge, pins in order.items():
            pins.sort()
            for (x_a, index_a, name_a), (x_b, index_b, name_b) in zip(pins, pins[1:]):
                if index_b < index_a:
                    problems.append(f"{name_b} east of {name_a}: {edge} pins out of order")
        self.judge("pins", problems, f"{count} signal pins on their edges, in order")

    def check_taps(self):
        problems = []
        width = self.um(self.die.dx())
        for net_name, side in (("VDD", -1), ("VSS", 1)):
            bterm = self.block.findBTerm(net_name)
            if bterm is None:
                problems.append(f"{net_name} has no block pin")
                continue
            found = {"north": [], "south": []}
            for layer, box in self.pin_boxes(bterm):
                sides = self.side(box)
                if layer != "TopMetal2" or len(sides) != 1 or sides[0] not in found:
                    problems.append(f"{net_name} pin on {layer} at the {'/'.join(sides) or 'inside'} edge")
                    continue
                if abs(self.um(box[2] - box[0]) - TAP_WIDTH) > 0.01:
                    problems.append(f"{net_name} tap {self.um(box[2] - box[0]):.2f} um wide")
                found[sides[0]].append(self.um(box[0] + box[2]) / 2)
            for edge, fractions in TAPS.items():
                expected = sorted(f * width + side * TAP_OFFSET for f in fractions)
                actual = sorted(found[edge])
                if len(actual) != len(expected) or any(abs(a - e) > 0.01 for a, e in zip(actual, expected)):
                    problems.append(f"{net_name} taps on the {edge} edge at {[round(a, 2) for a in actual]} um, "
                                    f"{[round(e, 2) for e in expected]} planned")
        self.judge("supply taps", problems, "VDD and VSS on TopMetal2, 3 north and 2 south")

    def check_layers(self):
        problems = []
        top = self.tech.findLayer(SIGNAL_LAYERS[-1]).getRoutingLevel()
        for net in self.block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            wire = net.getWire()
            if wire is None:
                continue
            for layer, _ in wire_shapes(wire):
                if layer is not None and layer.getRoutingLevel() > top:
                    problems.append(f"{net.getName()} on {layer.getName()}")
                    break
        self.judge("signal layers", problems, f"signal wires and pins on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")

    def run(self):
        for check in (self.check_outline, self.check_utilization, self.check_keepout, self.check_macros,
                      self.check_pins, self.check_taps, self.check_layers):
            try:
                check()
            except Exception as error:  # a check that cannot run fails
                self.failures.append(f"{check.__name__}: could not run: {error!r}")
        for line in self.passes:
            print(f"PASS {line}")
        for line in self.failures:
            print(f"FAIL {line}")
        print(f"{len(self.passes)} passed, {len(self.failures)} failed")
        return 1 if self.failures else 0


def main():
    parser = argparse.ArgumentParser(description='Checks a floorplanned or placed database against the floorplan plan; exits 1 on any violation.')
    parser.add_argument("database")
    parser.add_argument("--utilization", nargs=2, type=float, default=UTILIZATION, metavar=("LOW", "HIGH"),
                        help="accepted utilization in percent")
    parser.add_argument("--growth", type=float, default=1.0,
                        help="factor on the standard-cell area: routed over synthesized, at the floorplan")
    args = parser.parse_args()
    return Checker(args.database, tuple(args.utilization), args.growth).run()


if __name__ == "__main__":
    sys.exit(main())
