Placement trial: a fence for the corner north of the keep-out
=============================================================

``flow/place.tcl`` with ``PNR_CORNER_FENCE=1`` at 16:15 on 2026-12-20, ``PNR_DIR=build/pnr_corner``, on the grid
and netlist of ``runs/placement_repaired.rst`` (93,693 cells), 4 threads.

Why
---

The global route after the clock tree on an unfenced placement (``runs/back_unfenced_placement.rst``) put 54% of
its overflow around the corner north of the keep-out: the keep-out blocks every layer below it and the first north
macro stands 4.8 um east of it, so nets out of the corner cross that macro. The unfenced placer fills the corner
with the read sides of inputs 0 to 3 as well as their trackers and packers. The trial holds the corner to the
trackers and packers of inputs 0 to 3 (an exclusive region; cells that placement adds inside it join it, and cells
left on the keep-out move to its east or south edge before legalization).

Two earlier attempts of this run failed legalization (DPL-0036): cells that the placer left on the keep-out, whose
blockage is lifted for global placement, had no rows outside the fence within 300 um; and the corner's port
buffers, put on the pins at the die's edge, lay outside the box that joins cells to the fence.

Result
------

::

    place: before timing repair WNS -1.793 ns, TNS -348.4 ns
    wns_ns 0.057  tns_ns 0.0          (slow corner, func, placement parasitics)
    corner region density 43.0%, cells fill 60.0% of all rows

    Layer     Resource   Demand   Usage     Total overflow   (5 rip-up rounds, clock left out)
    Metal2     417,735  266,555   63.81%      1,344
    Metal3     738,222  432,716   58.62%      6,647
    Metal4   1,010,649  494,958   48.97%      4,241
    Metal5   1,351,949  314,475   23.26%      5,273
    Total    3,518,555 1,508,704  42.88%     17,505

Setup is met, but the overflow is 17,505 against 11,097 without the fence (``runs/placement_repaired.rst``).
``runs/placement_corner_fence_congestion.png`` shows it over the first north macro and over the keep-out itself,
which the nets between the corner and the band now cross. The corner's remaining logic still needs the same
paths out, and the read sides that left the corner add traffic across the macro. The flow leaves the fence off.
The corner's exits are a floorplan matter: a channel between the keep-out and the first north macro is the next
change to try.
