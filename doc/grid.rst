Power grid
==========

The grid is built by ``flow/grid.tcl`` (``make grid``) on the floorplan database and written to
``build/pnr/grid.odb``. Its settings stand in ``flow/config.tcl``. The figures below are from the run of
``build/pnr`` on the netlist of the frozen RTL (commit 678fe05, 92,617 cells, die 3,239.52 by 2,317.14 um, 100 um
channel beside the keep-out; ``runs/back_frozen.rst``): its report ``build/pnr/reports/grid.txt``, its log
``build/pnr/grid.log`` and queries of ``build/pnr/grid.odb``. Figures that a sentence or row gives to an earlier run
come from that run. Those of ``runs/grid_ir.rst`` are from the outline of the 92,669-cell netlist (die 3,234.24 by
2,313.36 um).

Supply nets
-----------

The cells' ``VDD`` and ``VSS`` and the SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` join two nets, ``VDD`` and
``VSS``. The kit gives ``VDD!`` and ``VDDARRAY!`` the same 1.2 V, so both join ``VDD``.

Taps
----

Each rail enters the block only at five TopMetal2 taps, which are the block pins of ``VDD`` and ``VSS``. Each tap
is 30 um wide and 20 um deep from the die's edge. VDD lies 20 um west and VSS 20 um east of each tap centre. The
centres are x = W/6, W/2 and 5W/6 on the north edge and x = W/6 and 5W/6 on the south edge, W the die's width.
``scripts/check_floorplan.py`` checks the taps' layer, width, edge and position.

A TopMetal2 finger as wide as the tap runs from each tap into the die, to the nearest TopMetal2 strap of its net.
The strap of the other net that lies nearer the edge is cut for the finger, 5 um clear of it on both sides. One
TopVia2 array joins tap and finger to the TopMetal1 strap under them, and stops 2 um short of the strap's own
array. The tap current thus spreads into TopMetal2 without passing TopMetal1 first.

Straps
------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of a VDD and VSS pair
     - placement
   * - Metal1
     - horizontal
     - 0.44 um
     - 7.56 um (two rows)
     - the rows' rails
   * - TopMetal1
     - vertical
     - 30 um
     - W/30 (107.985 um)
     - VDD centred 20 um west and VSS 20 um east of x = W/6 + n W/30, so that a pair lies under every tap;
       29 pairs (n = -4 to 24) and one more VDD strap at x = 3,219.545 um; from the die's south edge to its north
       edge
   * - TopMetal2
     - horizontal
     - 30 um
     - 99.42 um, VDD and VSS 49.71 um apart
     - 23 pairs between the taps' bands: VDD 25.00 um from the south edge, VSS 25.19 um from the north edge
   * - Metal5
     - horizontal
     - 2.81 um
     - 44.96 um, VDD and VSS 5.62 um apart
     - over each SRAM only, on its Metal4 supply pins

The kit's extra rules ask for slits in TopMetal1 wider than 30 um (Slt.c.TM1). The first routed GDS had 33 um straps
and 70 such markers (``runs/signoff_first.rst``); the straps are now 30 um wide, 10 um apart in a pair.

Near the macros' east and west edges, a Metal1 rail can end under a TopMetal1 strap that an SRAM grid's Metal5
strap of the same net also meets. pdngen then puts two TopVia1 arrays on one crossing: the rail stack's, and the
SRAM strap's, on cut grids 0.13 um apart. The first routed GDS had 1,304 TV1.a and TV1.b markers there (same
record). ``flow/grid.tcl`` now removes the rail stack's TopVia1 array wherever its cuts lie within the TopVia1
spacing of another array of the net and on a Metal5 strap of the net, which joins TopMetal1 through its own array;
an array off every strap stops the stage. The grid stage removes 68 arrays on the present floorplan
(``build/pnr/grid.log``), and removed 58 on the 60 um floorplan of ``build/pnr_gap`` (``build/grid_tv1``). On that
60 um floorplan, with 30 um straps, 18 ends of SRAM straps west of bank slice 12's macro overlapped the TopMetal1
strap by 1.17 um, too little for a TopVia1 array (PDN-0110); those straps join TopMetal1 at their other crossings.
``build/pnr/grid.log`` has no PDN-0110 warning.

TopMetal1 and TopMetal2 carry no signals. Their straps, taps and fingers cover 52.0% of the die on TopMetal1 and
54.4% on TopMetal2 (both nets, ``build/pnr/grid.odb``), within the layers' density limits of 25 to 70%. Two
TopMetal1 pairs side by side cover 120 um of a 200 um density window (60%), the most that any 200 um window across
the die holds.

The TopMetal2 pitch is the largest up to 100 um at which a whole number of pairs fills the height between the
taps' bands, 5 um clear of both (TM2.bR, lines over 5 um wide). A pattern counted from the core's edge put the
last VSS strap across the north VDD taps and the first VDD strap 1.34 um from the south VSS taps
(``runs/grid_ir.rst``).

The turned SRAM's Metal4 supply pins run east-west, 2.81 um wide. VDD lines (``VDD!`` within 38.8 um of the pin
edge, ``VDDARRAY!`` over the array) and ``VSS!`` lines alternate 5.62 um apart. The Metal5 straps lie on every
fourth line pair, in two sets: the pin lines shift by 8.835 um at the macro's middle. The pin lines are symmetric
about the middle, so one set of offsets serves R90 and R270. Metal5 tracks between the straps stay free for the
east-west signals over the macros.

Straps, rails and vias stop at the keep-out, which holds no grid. The taps beside the keep-out feed around it
through the TopMetal2 straps above and below it. pdngen drops a strap wherever it meets the keep-out, so no
TopMetal1 strap may straddle the keep-out's east edge. ``flow/grid.tcl`` takes the densest pattern, from 10 pairs a
third (W/30) down, whose straps clear that edge by 2 um. On the present outline 10 pairs clear it: the VDD strap
west of the edge (x = 612.905 to 642.905 um) ends 5.095 um short of it, and the VSS strap east of it starts 4.905 um
past it. Nine pairs would straddle it.

The TopMetal1 pitch also sets how far the rails run past their last stack. A Metal1 rail is fed only where a TopMetal1 strap of its net
crosses it, and the channels between the macros are 233.94 um (north) and 418.26 to 418.74 um (south) wide. On the
outline of ``runs/grid_ir.rst``, with channels 256.5 um (north) and 416.8 um (south) wide, at W/21 (154.01 um) the
VDD rails of north channel 0 ran 115.5 um past their only VDD stack, and the VSS rails of south channel 2 106 um
past their last one. On the present grid at W/30 no rail end at a macro or the keep-out lies more than 86.09 um
from the edge of a stack of its net (VDD rails at the keep-out's east edge; 85.95 um at a macro). The west ends of
the rows that start at the core's west edge, below the keep-out and in the north-west corner, run 116.32 um to
their first VSS stack, and the rows that end at the core's east edge run 76.30 um past their last VSS stack.

Vias
----

.. list-table::
   :header-rows: 1

   * - from
     - to
     - where
   * - Metal1
     - TopMetal1
     - stacked Via1 to TopVia1 at each rail and strap crossing, 8 cuts wide (3.16 um) at the strap's centre
   * - Metal4 (SRAM pins)
     - Metal5
     - Via4 arrays along each Metal5 strap's overlap with its pin line
   * - Metal5
     - TopMetal1
     - TopVia1 where TopMetal1 crosses the SRAM straps
   * - TopMetal1
     - TopMetal2
     - TopVia2 at each crossing, and under each tap and finger

A via stack as wide as its TopMetal1 strap puts a Metal2, Metal3 and Metal4 bar of the strap's width across every
rail it crosses. Metal2 and Metal4 run vertically, so no signal could run on them under a strap, which is 56% of the
core's width at W/30 with 30 um straps (61% with the earlier 33 um straps, 45% at W/21 with 35 um straps). The
stacks are therefore cut to 8 columns (``add_pdn_connect -max_columns``); 3.16 um of every strap, 6% of the core's
width, stays blocked. An 8-cut stack has about 10.5 ohm (four levels of 20 ohm cuts, 8 in parallel, and the TopVia1
array), against about 1 ohm for a full-width one. The global router's resource table does not show the bars, which
are thinner than a routing cell.

Static drop
-----------

The drop analysis assumes the power below; the workload's own power is not measured yet.

- Standard cells: 150 mW per 34,000 cells, the same for every cell; tie cells, which do not switch, draw none. The
  grid stage of ``build/pnr`` counts the 92,383 cells of the frozen netlist that are not tie cells (407.6 mW), and
  its placement stage the 116,913 cells after repair that are not tie cells (515.8 mW).
- SRAMs: the typical-corner Liberty energy of an access on ``A_CLK`` (68.90 pJ read, 80.02 pJ write), half
  reads and half writes, at 82.5% of the 120 MHz cycles: 7.37 mW per macro, 117.9 mW for 16.

Each net is fed over its tap pins only, as signoff does. ``flow/grid.tcl`` spreads the unplaced cells evenly over
the rows for its estimate; ``flow/place.tcl`` repeats the analysis on the placed cells after repair, and
``make place-check`` fails when either rail is over the limit. The limit is 1.6% of 1.2 V (19.2 mV) at the assumed
power, which is the specification's 2% at 1.25 times that power, since the drop of a resistive grid scales with
its current.

``static_drop`` (``flow/config.tcl``) gives the same result in every session:

- It uses the kit's resistances from the technology LEF, as signoff does, and restores the session's afterwards.
  The platform's ``setRC.tcl``, which placement sources, sets Metal1 to ten times and the vias to a tenth of the
  kit's values, in the database as well as in the estimator that PSM reads.
- It takes each instance's Liberty power off the power that it sets. With Liberty loaded, PSM adds that power
  (at default activities) to the set power, while its report shows only the set total.
- It stops with an error when a supply pin is on no net, since such a cell would draw nothing.

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - power
     - VDD drop
     - VSS drop
   * - ``runs/grid_ir.rst``: grid stage, cells spread evenly
     - 35 um at W/21, full stacks
     - 525.7 mW
     - 9.38 mV, 0.781%
     - 9.27 mV, 0.772%
   * - ``runs/grid_ir.rst``: grid stage, cells spread evenly
     - 33 um at W/30, 8-cut stacks, fingers
     - 525.7 mW
     - 7.01 mV, 0.584%
     - 8.21 mV, 0.684%
   * - ``runs/grid_ir.rst``: placed cells after repair (117,865 instances), as placement read it before the fixes
       above
     - 35 um at W/21, full stacks
     - 622.4 mW set
     - 27.04 mV, 2.253%
     - 27.84 mV, 2.320%
   * - ``runs/grid_ir.rst``: placed cells after repair (117,865 instances)
     - 35 um at W/21, full stacks
     - 622.4 mW
     - 12.01 mV, 1.000%
     - 12.19 mV, 1.016%
   * - ``runs/grid_ir.rst``: placed cells after repair (117,865 instances)
     - 33 um at W/30, 8-cut stacks, fingers
     - 622.4 mW
     - 11.34 mV, 0.945%
     - 10.46 mV, 0.871%
   * - ``build/pnr``, commit 678fe05: grid stage, cells spread evenly (``build/pnr/reports/grid.txt``)
     - 30 um at W/30, 8-cut stacks, fingers, TopVia1 clean-up (present)
     - 525.5 mW
     - 7.50 mV, 0.625%
     - 8.35 mV, 0.696%
   * - ``build/pnr``, commit 678fe05: placed cells after repair (120,427 cells, ``build/pnr/reports/place.txt``)
     - 30 um at W/30, 8-cut stacks, fingers, TopVia1 clean-up (present)
     - 633.7 mW
     - 10.39 mV, 0.866%
     - 10.46 mV, 0.872%

The rows of ``runs/grid_ir.rst`` are from the outline of the 92,669-cell netlist and its placement of 13:40 on
2026-12-20, an older outline and placement than the present ones, before the 100 um channel, the 30 um straps and
the TopVia1 clean-up. On the W/21 grid the worst VDD point was at the west end of north channel 0 and the worst VSS
point at the east end of south channel 2, the two longest rail runs past a stack. On the 33 um grid at W/30 the
worst points were the east end of south channel 2 (VDD) and the west end of the full rows below the keep-out (VSS).
On the present grid the worst points of the grid stage lie at (2,226.71 um, 778.31 um) in south channel 2 (VDD)
and at (13.79 um, 1,032.19 um) at the west end of the rows below the keep-out (VSS). On the present placement they
lie at (671.47 um, 1,345.19 um) in the band beside the keep-out's east edge (VDD) and at (20.10 um, 1,024.08 um),
again at the west end of the rows below the keep-out (VSS).

Current density
---------------

Straps and vias are held to 70% of the technology LEF's DCCURRENTDENSITY at 1.25 times the assumed power.
``scripts/em_check.py`` reads a drop run's current files and judges each segment (``make em-check`` on signoff's
files; the grid's own runs in ``runs/grid_ir.rst``). The SRAMs' current enters each supply pin at one point in the
drop analysis, so the Metal4 pin, Via4, Metal5 strap and TopVia1 next to that point carry the whole macro's
current; the figures there are higher than a current spread over the pin lines would give.

The figures below are from ``runs/grid_ir.rst``: the 33 um grid at W/30 on the outline of the 92,669-cell netlist,
with its placement of 13:40 on 2026-12-20, an older grid and placement than the present ones. On those placed cells
after repair (622.4 mW, at 1.25 times) TopMetal1, TopMetal2, TopVia2 and Via1 to Via4 stay within 38% of their
limits, and 19 segments are over 70%, which is open:

- Metal5 straps (91.9% at most) and a TopVia1 array (73.2%) at the supply points of SRAM ``g_slice[12]``, under
  the north 5W/6 taps. SRAM straps of 4 um instead of 2.81 um would bring the worst to 65%, at the cost of Metal5
  tracks over the macros.
- Metal1 rails in the outermost rows under the north W/6 and W/2 VSS taps and the south 5W/6 VDD tap (77.7% at
  most), beside the stack on the strap under the tap, which is the lowest-drop point of each rail.

On the present grid and placement (``build/pnr``, commit 678fe05) ``scripts/em_check.py`` was run on
``build/pnr/place.odb`` with the placement stage's current files (``build/pnr/reports/place_VDD.current.csv`` and
``place_VSS.current.csv``, solved at 633.7 mW), at 1.25 times 633.7 mW. 11 of 1,707,242 strap and via segments are
over 70%, which is open:

- Via4 (104.4%), the TopVia1 array (81.7%) and Metal5 straps (77.0%) of VSS at the supply point of SRAM
  ``g_slice[12]``, at (2,708.31 um, 2,291.46 um) under the north 5W/6 VSS tap. The worst VDD figures, at the same
  macro under the VDD tap, are 61.2% (Via4), 54.9% (Metal5) and 36.5% (TopVia1).
- Metal1 rails in the outermost rows under the north W/6 VSS tap (81.1%) and the south 5W/6 VDD tap (72.1%).

TopMetal1 (17.3%), TopMetal2 (28.2%), TopVia2 (10.9%) and Via1 to Via3 (13.5%) stay within the limit.

