#!/usr/bin/env python3
"""Writes the small GDS cases of the own layout checks (scripts/antenna_strict.sh and
scripts/metal_wide_space.drc) into OUT_DIR. Generated at test time; no GDS is committed.

    python3 tests/cases/layout_checks/make_cases.py OUT_DIR

Layers (GDS layer/datatype) are those of the kit's antenna.drc: Activ 1/0, GatPoly 5/0, Cont 6/0,
Metal1 8/0, Via1 19/0, Metal2 10/0, Via2 29/0, Metal3 30/0, Via3 49/0, Metal4 50/0, Via4 66/0,
Metal5 67/0.

antenna_bare.gds       one gate of 0.13 um2 under a 40 um2 Metal4 plate: cumulative ratio 311 on Metal4, over 200
antenna_small.gds      the same gate under a 4 um2 Metal4 plate: cumulative ratio 38 on Metal4
antenna_edge.gds       the same gate under a 26.87 um2 Metal4 plate: cumulative ratio 210, which stands
antenna_diode_m1.gds   antenna_bare with a 0.25 um2 diode joined on Metal1
antenna_diode_m5.gds   antenna_bare with the diode joined only on Metal5: the Metal4 plate is over
                       the limit on Metal4, where no metal joins the diode
wide_bad.gds           Metal5: a 0.2 um line 0.22 um beside a 0.6 um line over 5 um (M5.e)
wide_good.gds          the same lines 0.25 um apart
"""
import os
import sys

import klayout.db as db

LAYERS = {"activ": (1, 0), "gatpoly": (5, 0), "cont": (6, 0), "m1": (8, 0), "v1": (19, 0), "m2": (10, 0),
          "v2": (29, 0), "m3": (30, 0), "v3": (49, 0), "m4": (50, 0), "v4": (66, 0), "m5": (67, 0)}


class Case:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("case")

    def box(self, layer, x0, y0, x1, y1):
        index = self.layout.layer(*LAYERS[layer])
        self.top.shapes(index).insert(db.DBox(x0, y0, x1, y1))

    def stack(self, x, y, upper):
        """Pads and cuts from Metal1 to the metal 'upper' at (x, y)."""
        order = ["m1", "v1", "m2", "v2", "m3", "v3", "m4", "v4", "m5"]
        for layer in order[:order.index(upper) + 1]:
            half = 0.095 if layer.startswith("v") else 0.2
            self.box(layer, x - half, y - half, x + half, y + half)

    def gate(self, upper):
        """A transistor whose gate (0.13 x 1.0 um) is contacted on field poly at (0.25, 1.75)."""
        self.box("activ", 0.0, 0.0, 0.5, 1.0)
        self.box("gatpoly", 0.185, -0.3, 0.315, 1.55)
        self.box("gatpoly", 0.05, 1.55, 0.45, 1.95)
        self.box("cont", 0.17, 1.67, 0.33, 1.83)
        self.stack(0.25, 1.75, upper)

    def diode(self, upper):
        """A diffusion of 0.5 x 0.5 um at x 3, contacted, with a stack up to 'upper'."""
        self.box("activ", 3.0, 0.0, 3.5, 0.5)
        self.box("cont", 3.17, 0.17, 3.33, 0.33)
        self.stack(3.25, 0.25, upper)

    def write(self, path):
        self.layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)

    case = Case()
    case.gate("m4")
    case.box("m4", 0.0, 1.5, 10.0, 5.5)
    case.write(os.path.join(out, "antenna_bare.gds"))

    case = Case()
    case.gate("m4")
    case.box("m4", 0.0, 1.5, 2.0, 3.5)
    case.write(os.path.join(out, "antenna_small.gds"))

    case = Case()
    case.gate("m4")
    case.box("m4", 0.0, 1.5, 10.0, 4.187)
    case.write(os.path.join(out, "antenna_edge.gds"))

    case = Case()
    case.gate("m4")
    case.box("m4", 0.0, 1.5, 10.0, 5.5)
    case.diode("m1")
    case.box("m1", 0.05, 0.05, 3.45, 0.45)
    case.box("m1", 0.05, 0.05, 0.45, 1.95)
    case.write(os.path.join(out, "antenna_diode_m1.gds"))

    case = Case()
    case.gate("m5")
    case.box("m4", 0.0, 1.5, 10.0, 5.5)
    case.diode("m5")
    case.box("m5", 3.05, 0.05, 3.45, 1.95)
    case.box("m5", 0.05, 1.55, 3.45, 1.95)
    case.write(os.path.join(out, "antenna_diode_m5.gds"))

    for name, gap in (("wide_bad.gds", 0.22), ("wide_good.gds", 0.25)):
        case = Case()
        case.box("m5", 0.0, 0.0, 5.0, 0.6)
        case.box("m5", 0.0, 0.6 + gap, 5.0, 0.8 + gap)
        case.write(os.path.join(out, name))


if __name__ == "__main__":
    main()
