Floorplan and placement
=======================

The stages are OpenROAD Tcl scripts, one a stage, each writing a database under ``build/pnr``:
``flow/floorplan.tcl`` (``make floorplan``, ``floorplan.odb``), ``flow/grid.tcl`` (``make grid``, ``grid.odb``),
``flow/place.tcl`` (``make place``, ``place.odb``) and ``flow/pin_trial.tcl`` (``make pin-trial``,
``pin_trial.odb``). ``flow/config.tcl`` holds the paths and settings that they share. ``make place-check`` runs
the checks below. Every OpenROAD session runs on 4 threads. The power grid is described in ``doc/grid.rst``.

Outline
-------

The outline is a rectangle, 1.4 times as wide as it is tall, with its long edges north and south. Its size follows
from the netlist: the standard-cell area over the core less the 16 macros' footprints (2,401,638 um2) less the
keep-out's part of the core is 53%. The core lies 10.08 um (21 sites) inside the die's east and west edges and
11.34 um (3 rows) inside its north and south edges, so that rows and tracks share the die's origin. The core is
rounded up to whole sites and rows. Metal1 to Metal5 have tracks every 0.48 um across and 0.42 um up, on the cells'
grid; TopMetal1 and TopMetal2 keep the kit's tracks.

If the cells' area gives a core too short for two macro rows and a band of 60 um, the outline follows the macros
and the floorplan stage warns; the floorplan check then fails on the utilization.

Keep-out
--------

The keep-out lies on the west edge, W/5 deep and H/4 tall, from 0.525 H to 0.775 H. Its edges snap outward to the
rows and sites. It is a placement blockage and an obstruction on every metal from Metal1 to TopMetal2. It holds no
row (rows that touch it are removed too, since half of their rail would lie inside it), no grid and no pin.

Macros
------

The 16 macros are found by their master. Bank b is read from the instance path
``g_slice[b].u_slice.u_bank.u_macro``. They stand turned (191.34 by 784.48 um) in two rows of four facing pairs. R90
turns the pin edge east (the west macro of a pair), R270 turns it west (the east macro). The north row starts 100 um
east of the keep-out (a channel that gives the corner north of the keep-out an exit to the band;
``runs/placement_keepout_channel.rst``; 100 um rather than 60 um since ``runs/grt_default_vias.rst``) and stands on
the highest row boundary that fits under the core's north edge; the south row spans the core's width and is flush
with its south edge. Pairs stand 4.8 um apart before the macros snap to the sites, and 4.50 to 4.98 um after it, and
the channels between the pin edges share what is left. In ``build/pnr`` (commit 678fe05) the north row starts at x =
748.32 um and stands at y = 1,519.56 to 2,304.04 um, 1.76 um below the core's north edge. North channel k holds
banks 4k (west) and 4k+1 (east); south channel k holds banks 4k+2 and 4k+3. Macros lie on the site and row grid,
which is on the manufacturing grid, and are fixed (FIRM). Rows are cut 4.8 um either side and 3.78 um above and
below each macro.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span
   * - ``rx_data``, ``rx_valid`` of inputs 0 to 3
     - north
     - over the north-west corner
   * - of inputs 4 to 7
     - north
     - over north channel 0
   * - of inputs 8k to 8k+7, k = 1 to 3
     - north
     - over north channel k (8k to 8k+3 for its banks, 8k+4 to 8k+7 for the south banks below it)
   * - ``tx_data``, ``tx_valid`` of outputs 4k to 4k+3
     - south
     - under south channel k
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``ref_*``, ``rst_n``, ``clk``, ``reg_clk``, ``reg_*``,
       ``scan_out``
     - east
     - along the band, in this order from the south

Each input's pins run ``rx_data[20i]`` to ``rx_data[20i+19]`` then ``rx_valid[i]``, inputs in order from the west.
North and south pins alternate between Metal2 and Metal4, east pins between Metal3 and Metal5, each on its track.
The supply taps are in ``doc/grid.rst``.

Regions
-------

The plan's regions are boxes for the region table; they are not fences. Exclusive fences sized at the average fill
held the cells that the plan gives each region at up to 81% in the north channels and 73% in the south channels on
the 92,669-cell netlist, the full placement then failed legalization (DPL-0017), and the back end had no rows for
its clock, repair and hold buffers (``runs/back_fences_legalization.rst``). On the 92,617-cell netlist of the frozen
RTL the plan's assignment would fill north channels 1 to 3 to 90% and the south channels to 73%
(``build/pnr/reports/regions_planned.txt``, commit 678fe05). Cells are given their region by instance path; a tie
cell goes with its first load.

.. list-table::
   :header-rows: 1

   * - region
     - box
     - cells that the plan gives it
   * - ``corner``
     - west of the north row, above the keep-out
     - trackers and packers of inputs 0 to 3
   * - ``north_k``
     - north channel k, between the pin edges, from the macros' south edge to the core's north edge
     - banks 4k and 4k+1: scheduler, BIST compare, SRAM wrapper, slice glue; trackers and packers of their inputs
       (not inputs 0 to 3)
   * - ``south_k``
     - south channel k, between the pin edges, from the core's south edge to the macros' north edge
     - banks 4k+2 and 4k+3 as for ``north_k``; crossbar group k; out lanes 4k to 4k+3
   * - ``band_k``
     - the band's column for channel pair k, between the south channels' middles, less the keep-out
     - read sides of banks 4k to 4k+3
   * - ``control``
     - the band's east end, full height, as wide as its cells need at 56%
     - register port, reference timing, BIST controller, reset synchronizers, top-level glue

``scripts/region_table.py`` gives for each region the planned cells, the cells whose centre lies in its box (cells
that placement added included), their area, the rows' area, the density and the planned cells placed elsewhere. It
fails when a region is over 60%.

Placement
---------

``flow/place.tcl`` removes the tie cells that synthesis made (one of each kind per module) and sets their loads
aside. It also sets aside the loads of nets with more than 1,000 of them (``clk``, the core reset and
``scan_en``), whose trees come later. It places globally at a target density of 60% with cells padded by one site
each side, in routability mode and without timing mode (timing mode gave a worse start, see
``runs/placement_unfenced.rst``). It then ties each group of at most eight tie loads within a 40 um square to one
new tie cell at the group's centre, joins the set-aside loads again and connects the new cells' supply pins
(``global_connect``). The session's transition limit is 1.0 ns, against the kit's 2.5 ns: gates that the kit has in
one size only (``a221oi_1``, ``nand3_1``, ``nand4_1``) drove long wires at 1.9 to 2.5 ns on the worst paths, and
repair neither upsized nor buffered them. It buffers the ports and repairs slew,
capacitance and fanout twice: first with the large nets' loads set aside (resizing a cell on such a net made the
repair re-estimate the whole net, and it stalled for over 15 minutes at 130,000 cells), then with them back and the
test controls free of case analysis, which builds the reset and scan-enable trees. It legalizes within 300 um,
repairs setup timing at the slow corner (margin 0.05 ns) with placement parasitics, and legalizes again. The
reports are setup at the slow corner with ``constraints/func.sdc``, a global route of every net but the clock (5
rip-up rounds) for congestion, the static drop on the placed cells, the region table, a picture of the cells by
region (``scripts/place_picture.py``) and a map of the overflow (``scripts/congestion_map.py``). Two fence options exist and are off: ``PNR_CORNER_FENCE=1`` holds the corner north of the keep-out to the
trackers and packers of inputs 0 to 3, and ``PNR_READ_FENCE=1`` holds the south banks' read sides at the bottom of
their band columns. Both met setup and raised the placement's global-route overflow
(``runs/placement_corner_fence.rst``, ``runs/placement_read_fence.rst``). ``make
place-timing`` times the placement in the func and bist modes, one OpenROAD session a mode
(``flow/place_timing.tcl``).

Routing layers
--------------

Signals route on Metal2 to Metal5, clocks on Metal3 to Metal5. The global router derates Metal2 by 65%, Metal3 by
50% and Metal4 and Metal5 by 15%, so that the cells' pin access keeps room on the lower layers. Over the macros
only Metal5 crosses, between the grid's Metal5 straps (``doc/grid.rst``). The global router halves a layer over
macro obstructions on the layer below when it takes that layer's default via for a wide one, and without a marked
default it takes TopVia1 for Metal5, which no signal uses. ``mark_default_vias`` (``flow/config.tcl``) marks
Via1_XY, Via2_YX, Via3_XY and Via4_YX, the vias that the detailed router also takes as defaults, so Metal5 keeps
its tracks over the macros. This took the placement's overflow from 10,818 to 2,811
(``runs/grt_default_vias.rst``). The back end's global route runs 10 rip-up rounds, since with 20 the overflow grew
again.

Checks
------

``make place-check`` runs ``scripts/check_floorplan.py`` through OpenROAD's Python on the grid database
(utilization 52% to 54% with the growth measured on release 1.3, 1.198, ``flow/pnr.mk``) and on the placed one
(52.5 to 65%). It checks the outline's proportions, the
utilization as defined above, the keep-out (a blockage and an obstruction on every metal, no row, cell, wire, via
or pin inside), the macros (turned, on the grid, fixed, inside the core, no overlap, banks in their channels with
their pin edges facing it), the pins (edge, span of their channel or corner, input and output order), the taps,
and the signal layers. It then moves ``rx_data[0]`` to the east edge (``scripts/move_pin.tcl``) and requires the
check to fail on it. Then the region table, the placed static drop against 1.6%, and ``signoff run
signoff/shorebird_xpt.toml --early build/pnr/place.odb``. Each step runs; the target fails if any failed.

Results
-------

The present figures (third column) come from the run of ``build/pnr`` with the flow of commit e11ba99 on the
netlist of the frozen RTL (commit 678fe05, 92,617 cells at RAB_DEPTH 3, ``runs/back_outline.rst``), whose outline is
sized for the routed cells. The second column is the run of ``runs/back_frozen.rst`` on the outline sized for 53% at
the floorplan: floorplan, grid and placement with the 100 um channel, 30 um TopMetal1 straps and the TopVia1
clean-up. The first column is the placement of ``runs/placement_repaired.rst``
(93,693-cell netlist at RAB_DEPTH 3). The earlier placement of ``runs/placement_unfenced.rst`` ran on the previous
grid, without the read-data pipeline and with the kit's transition limit.

.. list-table::
   :header-rows: 1

   * - figure
     - ``runs/placement_repaired.rst``
     - ``runs/back_frozen.rst``
     - ``runs/back_outline.rst``
   * - die
     - 3,242.88 by 2,317.14 um
     - 3,239.52 by 2,317.14 um
     - 3,506.40 by 2,506.14 um
   * - utilization at the floorplan
     - 53.01%
     - 52.92%
     - 41.91% (52.94% planned after routing, cell growth 1.263)
   * - keep-out
     - x 0 to 648.96 um, y 1,213.38 to 1,799.28 um
     - x 0 to 648.00 um, y 1,213.38 to 1,799.28 um
     - x 0 to 701.28 um, y 1,315.44 to 1,942.92 um
   * - channels between pin edges
     - north 258.42 um, south 419.22 um
     - north 233.94 um, south 418.26 um (channels 0 and 1) and 418.74 um (channels 2 and 3)
     - north 287.22 um, south 484.98 um (channels 0 and 1) and 485.46 um (channels 2 and 3)
   * - band between the macro rows
     - y 799.60 to 1,515.78 um
     - y 799.60 to 1,515.78 um
     - y 799.60 to 1,704.78 um
   * - cells after placement
     - 121,529: 93,693 from synthesis less 233 tie cells, 3,520 tie cells (one for up to eight loads), 1,068 port
       buffers, 16,785 repair buffers, 6,693 buffers in the reset and scan-enable trees, 3 net from timing repair
     - 120,427: 92,617 from synthesis less 233 tie cells, 3,513 tie cells, 1,068 port buffers, 16,752 repair
       buffers, 6,707 buffers in the reset and scan-enable trees, 3 net from timing repair (``build/pnr/place.log``)
     - 120,689: 92,617 from synthesis less 233 tie cells, 3,633 tie cells, 1,068 port buffers, 16,875 repair
       buffers, 6,709 buffers in the reset and scan-enable trees, 20 net from timing repair
   * - fill of all rows after placement
     - 60.3%
     - 60.2%
     - 47.5%
   * - regions over 60%
     - 9 of 14; densest south channel 1 at 64.3%, north channel 3 at 64.1%
     - 9 of 14; densest north channels 1 and 2 at 64.7%, south channel 1 at 64.2%
     - none; densest south channel 2 at 58.1%, south channel 1 at 57.7%
   * - setup at the slow corner, ideal clocks, placement parasitics
     - before timing repair WNS -2.778 ns; after it WNS -0.155 ns, TNS -0.155 ns in func and in bist
     - before timing repair WNS -3.439 ns, TNS -613.4 ns; after it WNS +0.064 ns, TNS 0 ns in func; bist not
       timed on this placement
     - before timing repair WNS -3.288 ns, TNS -530.4 ns; after it WNS +0.017 ns, TNS 0 ns in func
       (``build/pnr/reports/place.txt``); bist not timed on this placement
   * - global-route overflow (5 rip-up rounds)
     - 11,097; 55% of the listed overflow over the macros
     - 3,100; 53.6% of it over the macros, 7.7% in north channel 3
     - 692; 99.0% of it over the south macros, in the tile columns under TopMetal1 straps near their pin edges
   * - static drop on the placed cells, limit 1.6%
     - 638.6 mW assumed: VDD 0.744%, VSS 0.955%
     - 633.7 mW assumed: VDD 10.39 mV (0.866%), VSS 10.46 mV (0.872%)
     - 634.4 mW assumed: VDD 10.01 mV (0.834%), VSS 10.55 mV (0.879%)
   * - run times (4 threads; the third column 6 threads)
     - global placement 92 s, repair 136 s, legalization 25 s, timing repair 86 s, congestion 116 s
     - global placement 122 s, repair 214 s, legalization 16 s, timing repair 48 s, congestion 93 s
     - global placement 174 s, repair 480 s, legalization 45 s, timing repair 99 s, congestion 118 s

The logic is 2.7 times the plan's estimate (92,617 against 34,000 cells). On the outline sized for 53% at the
floorplan the cells filled 60.2% of the rows after repair, and nine regions were over 60%. The outline of
``runs/back_outline.rst`` is sized so that the routed cells fill 53% (cell growth 1.263 from
``runs/back_frozen.rst``): its cells fill 47.5% of the rows after placement and no region is over 60%. The plan's
region table still does not hold for the planned cells: the placer, unfenced, puts the south banks' trackers and
packers in the band's lower half, between their pins on the north edge and their macros, and the south banks' read
sides in the south channels beside the crossbar groups (``runs/placement_repaired.rst``, and the pictures of the
later runs).

Open points:

- Congestion: 11,097 units of overflow after 5 rip-up rounds on the placement of ``runs/placement_repaired.rst``,
  before the default vias were marked; 2,811 with them on the placement of ``runs/placement_keepout_channel.rst``;
  3,100 on the placement of ``runs/back_frozen.rst``; 692 on the outline of ``runs/back_outline.rst``, 99.0% of it
  over the south macros in the tile columns under TopMetal1 straps near their pin edges, where the global router
  gives Metal5 a capacity of 0 to 3 tracks a tile. The cause of that capacity was not found.
