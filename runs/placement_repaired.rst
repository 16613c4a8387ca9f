Placement with the read-data pipeline, the reworked grid and a 1.0 ns transition limit
=====================================================================================

``make place`` and ``make place-timing`` at 15:22 on 2026-12-20, flow and RTL of the commit that adds this record,
4 threads. Three changes since ``runs/placement_unfenced.rst``, each asked for by a report:

- RTL: the register read data pass one pipeline stage (design review C4). The placement on the reworked grid
  without it (14:41) had its worst path in the cross-die OR of the read data: -0.664 ns after timing repair,
  which stayed on that endpoint for 2,500 iterations (``RSZ-0062``).
- Grid: the grid of ``runs/grid_ir.rst`` (8-cut via stacks in place of full-width ones). Global routing
  resources grew on Metal2 from 262,728 to 417,735 and on Metal4 from 628,240 to 1,010,649.
- Flow: the placement session's transition limit is 1.0 ns (the kit's is 2.5 ns). The placement with the
  pipeline and the kit's limit (15:02) had its worst path in a read side, -1.155 ns after repair: an
  ``a221oi_1`` and a ``nand3_1``, which the kit has in one size only, drove 0.119 and 0.140 pF at 2.3 and 1.9 ns,
  and repair neither upsized nor buffered them.

Netlist and outline
-------------------

``make synth``: 93,693 cells (25,708 flops), 2,448,417 um2. Die 3,242.88 by 2,317.14 um; utilization 53.01% at the
floorplan; keep-out x 0 to 648.96 um, y 1,213.38 to 1,799.28 um; channels 258.42 um (north) and 419.22 um (south).

Cells
-----

.. list-table::
   :header-rows: 1

   * - stage
     - cells
   * - synthesized netlist
     - 93,693
   * - tie cells, one for up to eight loads (233 removed)
     - 3,520
   * - port buffers
     - 1,068
   * - electrical repair, first pass (4,145 slew violations at 1.0 ns)
     - 16,785 buffers in 7,913 nets, 1,909 resized
   * - electrical repair, second pass (core reset and scan-enable trees)
     - 6,693 buffers in 137 nets
   * - timing repair
     - 32 buffers inserted, 29 removed, 112 resized
   * - placed
     - 121,529

Timing
------

Slow corner, ideal clocks, placement parasitics (``build/pnr/reports/place_timing_func.txt``,
``place_timing_bist.txt``)::

    before timing repair (func)   WNS -2.778 ns   TNS -602.7 ns
    after timing repair (func)    WNS -0.155 ns   TNS -0.155 ns
    after timing repair (bist)    WNS -0.155 ns   TNS -0.155 ns

One endpoint fails, within the -0.42 ns limit. The path runs inside the read side of input 1 (the north-west
corner's), from its read pointer to its write pointer, through ten gates and eleven wire buffers::

     5    0.054    0.200    0.479    0.479 ^ g_slice[0]...u_read.rd_ptr[1]_reg/Q (sg13g2_sdfrbpq_2)
     1    0.029    0.328    0.329    1.814 v g_slice[0]...u_read.cell22/Y (sg13g2_a221oi_1)
     1    0.075    1.029    0.930    7.197 v g_slice[0]...u_read.cell1004/Y (sg13g2_nand3_1)
     1    0.003    0.055    0.083    7.904 ^ g_slice[0]...u_read.cell1006/Y (sg13g2_nand2_1)
                                     -0.155   slack (VIOLATED)

The core reset's recovery paths have 1.37 ns of slack.

Regions
-------

``scripts/region_table.py`` on ``build/pnr/reports/regions.tsv`` (limit 60%)::

    region            planned placed  cell area um2 row area um2  density  outside
    band_0             11,112  10,719       213,742       381,050    56.1%    9,607
    band_1             11,143  15,461       361,953       580,133    62.4%    8,342
    band_2             11,139  16,090       355,182       580,126    61.2%    6,096
    band_3             11,176  14,313       284,794       494,958    57.5%    5,416
    control             1,654   2,193        53,138        83,330    63.8%    1,360
    corner              4,375   8,746       185,867       321,191    57.9%      426
    north_0               958   5,581       115,617       195,491    59.1%      794
    north_1             5,324   4,800       124,816       195,491    63.8%    3,752
    north_2             5,386   5,140       121,890       195,491    62.4%    2,555
    north_3             5,337   5,039       125,250       195,491    64.1%    1,610
    south_0             7,346   9,480       178,700       321,197    55.6%    6,043
    south_1             7,351   7,607       206,393       321,197    64.3%    5,954
    south_2             7,350   8,137       195,792       321,197    61.0%    5,735
    south_3             7,329   8,223       194,244       321,197    60.5%    5,449
    total                     121,529     2,717,378     4,507,539    60.3%

Nine of 14 regions are over 60%, the densest south channel 1 at 64.3%. The cells fill 60.3% of all rows; the
buffers of the tighter transition limit added 1.4 points. ``runs/placement_repaired.png`` shows the cells by the
region that the plan gives them (colours as in ``runs/placement_unfenced.rst``).

Congestion
----------

Global route of every net but the clock, 5 rip-up rounds (1 min 56 s)::

    Layer     Resource   Demand   Usage     Total overflow
    Metal2     417,735  265,646   63.59%      1,255
    Metal3     738,222  431,061   58.39%      2,969
    Metal4   1,010,649  489,683   48.45%      3,633
    Metal5   1,351,949  315,326   23.32%      3,240
    Total    3,518,555 1,501,716  42.68%     11,097

Of the overflow on the 8,731 edges that the report lists, 55% lies over the macros and 40% outside the plan's
regions, mostly at the macros' edges (``runs/placement_repaired_congestion.png``).

Static drop
-----------

On the placed cells, at an assumed 638.6 mW (520.6 mW of cells, 117.9 mW of SRAMs), fed at the ten taps, with the
kit's resistances::

    drop VDD 8.93 mV 0.744 % at g_slice[7].u_slice.g_input[1].u_read.cell179 (1229.7350, 475.9450)
    drop VSS 11.46 mV 0.955 % at g_slice[0].u_slice.g_input[0].u_read.cell637 (17.4220, 1901.5730)

Both are within the 1.6% limit.

Times
-----

Global placement with ties 92 s, electrical repair 136 s, detailed placement 25 s, timing repair 86 s, congestion
route 116 s; the drop analysis about 3 minutes.
