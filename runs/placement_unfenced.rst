Placement without fences
========================

Run of ``flow/place.tcl`` at 13:32 on 2026-12-20 (commit after 5afb0e5 that removes the fences), on the
synthesized netlist of the RTL at RAB_DEPTH 3 (``make synth``: 92,669 cells, 2,428,485 um2), die 3,234.24 by
2,313.36 um, utilization 52.91% at the floorplan, 4 threads, constraints ``constraints/func.sdc``, slow corner.
The grid database came from the work tree's ``flow/grid.tcl`` of that time (TopMetal1 straps 35 um wide).

Why the fences went
-------------------

The earlier placements held each unit in an exclusive region sized at the average fill. At 92,669 cells the
north channels need 81% of their rows and the south channels 73% for the cells that the plan gives them
(``build/pnr/reports/regions_planned.txt``), the full placement failed legalization with DPL-0017, and the back
end had no rows for its clock, repair and hold buffers (``runs/back_fences_legalization.rst``). This run places
at one target density over the core (0.60, cells padded by one site each side, routability mode) and uses the
plan's regions as boxes for the table below.

Ties
----

Synthesis gives one tie cell of each kind per module (232 cells). Their 17,263 high and 1,504 low loads are set
aside during global placement and tied again by one tie cell for each group of at most eight loads within a 40 um
square: 3,504 tie cells. The earlier flow gave each load its own tie cell (20,239 to 21,759 cells).

Cells
-----

.. list-table::
   :header-rows: 1

   * - stage
     - cells
   * - synthesized netlist
     - 92,669
   * - tie cells, after grouping (232 removed)
     - 3,504
   * - port buffers
     - 1,068
   * - electrical repair, first pass (slew, capacitance, fanout)
     - 14,206 buffers in 6,296 nets, 215 resized
   * - electrical repair, second pass (core reset and scan-enable trees)
     - 6,540 buffers in 28 nets
   * - timing repair
     - 122 buffers inserted, 28 removed, 400 resized, 40 pin swaps
   * - placed
     - 117,849

Timing
------

Slow corner, ideal clocks, placement parasitics (``make place-timing``, one session a mode)::

    before timing repair (func)   WNS -7.173 ns   TNS -4,748.9 ns
    after timing repair (func)    WNS -0.392 ns   TNS -8.96 ns
    after timing repair (bist)    WNS -0.392 ns   TNS -8.96 ns

The limit at placement is -0.42 ns (5% of 8.333 ns). Before repair the worst path ran from the reference timing's
word tick (``u_ref.word_tick_reg``) through single-drive fanout buffers with 1 to 1.6 ns slews to the read sides'
slot registers across the die. After repair the worst path is inside one read side, from its read pointer to its
output word register (``build/pnr/reports/place_setup_path.txt``)::

     2    0.013    0.095    0.348    0.348 v g_slice[6]...u_read.rd_ptr[1]_reg/Q (sg13g2_sdfrbpq_1)
     1    0.108    2.136    1.803    3.388 ^ g_slice[6]...u_read.cell22/Y (sg13g2_a221oi_1)
     6    0.166    0.535    0.635    5.113 ^ g_slice[6]...u_read.cell29/X (sg13g2_and3_2)
     1    0.095    0.607    0.509    7.910 ^ g_slice[6]...u_read.cell423/Y (sg13g2_nand2_1)
                                     -0.392   slack (VIOLATED)

Ten gates and five buffers; one a221oi_1 drives 0.108 pF with a 2.1 ns slew, which timing repair left as it was.
The recovery path of the core reset misses by 0.19 ns (``u_rst_core.stage2_reg`` through a mux2 and ten
sg13g2_buf_1 fanout buffers to ``g_slice[9].u_slice.u_bist_cmp.fail_reg/RESET_B``); the reset tree is rebuilt
with the clock tree.

Regions
-------

``scripts/region_table.py`` on ``build/pnr/reports/regions.tsv``. "planned" counts the cells that the plan gives
the region, "placed" the cells whose centre lies in its box (added cells included), "outside" the planned cells
placed elsewhere. The limit is 60% before the clock tree::

    region            planned placed  cell area um2 row area um2  density  outside
    band_0             10,947  10,429       205,152       379,628    54.0%    8,803
    band_1             10,988  14,714       355,109       575,356    61.7%    9,157
    band_2             10,893  15,215       339,763       575,689    59.0%    5,945
    band_3             10,932  14,463       286,207       511,783    55.9%    4,964
    control             1,386   1,580        40,421        61,740    65.5%    1,138
    corner              4,386   8,388       188,162       320,225    58.8%      471
    north_0               948   5,583       107,095       193,981    55.2%      817
    north_1             5,363   4,988       118,948       193,981    61.3%    3,812
    north_2             5,386   5,042       119,515       194,359    61.5%    2,497
    north_3             5,339   4,927       121,910       194,359    62.7%    1,609
    south_0             7,339   9,070       176,276       319,315    55.2%    5,936
    south_1             7,342   7,530       199,858       319,691    62.5%    5,908
    south_2             7,351   7,893       188,026       319,315    58.9%    5,795
    south_3             7,341   8,027       193,504       319,691    60.5%    5,521
    total                     117,849     2,639,947     4,479,113    58.9%

Seven of 14 regions are over 60%, the densest the control island at 65.5% and south channel 1 at 62.5%. The
cells fill 58.9% of all rows after repair, so no region can lie far below the average without another lying
above it.

The picture ``runs/placement_unfenced.png`` (``scripts/place_picture.py``) colours each cell by the region that
the plan gives it: yellow corner, blue north channels, green south channels (trackers, packers, crossbar and out
lanes of the south banks), violet read sides, orange control, light grey cells added by placement. The placer
puts the south banks' trackers and packers in the band's lower half, between their inputs' pins on the north
edge and their macros, and the south banks' read sides in the south channels beside the crossbar groups; the
north banks' read sides lie at their channels' mouths, as planned.

Congestion
----------

Global route of every net but the clock (5 rip-up rounds, 4 min 27 s), Metal2 to Metal5, adjustments 0.65 on
Metal2, 0.5 on Metal3, 0.15 above::

    Layer     Resource   Demand   Usage     Total overflow
    Metal2     262,728  220,382   83.88%     17,793
    Metal3     730,191  489,211   67.00%      9,239
    Metal4     628,240  496,319   79.00%     40,199
    Metal5   1,296,182  561,417   43.31%      8,895
    Total    2,917,341 1,767,329  60.58%     76,126

The fenced placement of the 98,706-cell netlist had 355,832 (``runs/pnr_congestion.rst``). Of the 29,826 units of
overflow on the 20,000 edges that the report lists, 67% lie over the macros, where only Metal5 crosses
(``runs/placement_unfenced_congestion.png``, ``scripts/congestion_map.py``); the rest lies mostly in the south
channels and at the north-east corner of the keep-out. A route with the full 50 rip-up rounds follows the clock
tree in the back end. With the clock left out, the router's edge usage counter saturated (GRT-0228, usage 65,535)
in an earlier attempt of this run.

Static drop
-----------

On the placed cells, at an assumed 622.4 mW (504.5 mW of cells, 117.9 mW of SRAMs), fed only at the ten
TopMetal2 taps::

    drop VDD 27.04 mV 2.253 % at g_slice[4].u_slice.g_input[0].u_read.cell650 (858.2400, 1753.4260)
    drop VSS 27.84 mV 2.320 % at g_slice[11].u_slice.g_input[0].u_read.cell380 (2218.5800, 253.5500)

Both rails are over the 1.6% limit. The earlier fenced placement read 3.69% and 2.67%.

Times
-----

Global placement with ties 115 s, electrical repair 149 s, detailed placement 24 s, timing repair with a second
detailed placement 180 s, congestion route 267 s; the drop analysis of both rails about 8 minutes.

A second placement run in the same session with timing-driven global placement (``PNR_GPL_TIMING=1``) read
WNS -10.08 ns and TNS -11,618 ns before timing repair, worse than the run above; it was stopped there.
