Placement with a channel between the keep-out and the north row
===============================================================

``make place PNR_DIR=build/pnr_gap`` at 16:31 on 2026-12-20, on the netlist of ``runs/placement_repaired.rst``
(93,693 cells), 4 threads, with the north row 60 um east of the keep-out (``keepout_channel`` in
``flow/config.tcl``) in place of 4.8 um.

Why
---

The global route after the clock tree on the main flow (``runs/back_main.rst``) laid part of its overflow on
the keep-out itself. The corner north of the keep-out is closed: the keep-out blocks every layer below it, and
the first north macro stood 4.8 um east of it, so only that gap (10 tracks of each vertical layer) and Metal5
over the macro lead out. A count on the repaired placement (``build/pnr/place.odb``) finds 365 signal nets that
leave the corner: 173 reach the band or the south, and 192 only the north-east. The 60 um channel holds 125
tracks of Metal2 and of Metal4 from the corner down to the band.

Result
------

Floorplan: north channels 244.50 um wide (258.42 before), utilization 53.01%, the rest as before.

::

    place: before timing repair WNS -3.268 ns, TNS -1,102.9 ns
    wns_ns 0.026  tns_ns 0.0          (slow corner, func, placement parasitics)
    drop VDD 9.38 mV 0.781 %, VSS 11.00 mV 0.917 % at an assumed 639.4 mW

    Layer     Resource   Demand   Usage     Total overflow   (5 rip-up rounds, clock left out)
    Metal2     418,336  265,194   63.39%        806
    Metal3     739,152  439,310   59.43%      4,109
    Metal4   1,012,219  495,266   48.93%      1,431
    Metal5   1,353,843  335,444   24.78%      4,617
    Total    3,523,550 1,535,214  43.57%     10,963

Cells after placement: 121,727 (3,535 tie cells, 16,947 repair buffers in 8,020 nets, 6,703 in the reset and
scan-enable trees, 21 inserted and 7 removed by timing repair). Cells fill 60.3% of the rows; nine of 14 regions
are over 60%, the densest south channel 1 at 66.9% (``build/pnr_gap/reports/regions.rst``).

The overflow total is close to the 11,097 of the placement without the channel, but its place changed
(``runs/placement_keepout_channel_congestion.png``): the keep-out no longer carries routes, except at its
north-east corner, and 80% of the listed overflow now lies over the macros: over the first north macro, which
the corner's nets to the north-east cross on Metal5, and over the south macro pairs, which the read words of the
read sides that the placer put in the south channels cross on their way to the other channels' crossbar groups.

After the clock tree
--------------------

``make scan cts`` and ``BACK_GRT_ALLOW_CONGESTION=1 BACK_GRT_ITERATIONS=10 make build/back_gap/grt.odb`` with
``BACK_DIR=build/back_gap BACK_PLACED=build/pnr_gap/place.odb BACK_THREADS=4`` from 16:50. After the tree and its
repair (placement parasitics), legalized: setup +0.094 ns (slow) and +2.311 ns (fast), hold +0.102 ns (slow) and
-0.006 ns on one endpoint (fast); 134,040 cells.

Global route, 10 rip-up rounds, 6 min 6 s::

    Layer     Resource   Demand   Usage     Total overflow
    Metal2     418,368  296,943   70.98%      2,032
    Metal3     739,152  511,353   69.18%      6,448
    Metal4   1,012,219  544,648   53.81%      4,343
    Metal5   1,353,843  433,336   32.01%      7,552
    Total    3,523,582 1,786,280  50.70%     20,375

Without the channel the same route read 20,071 (``runs/back_main.rst``). Of the overflow on the 14,956 edges that
the report lists, 73.5% lies over the macros (``runs/placement_keepout_channel_grt_congestion.png``). Routes on
the keep-out remain at its north-east end, where the channel meets the corner; the rest lies over the first north
macro, over the north macros of slices 8 to 15, and over the south macro pairs. Setup on global-route parasitics
before repair is -0.897 ns (slow), hold -0.737 ns (slow) and -1.007 ns (fast).

The stage then ran to its end (17:39, 4 threads; ``build/back_gap/reports/grt_timing.txt``), worst slack in ns:

.. list-table::
   :header-rows: 1

   * - step
     - setup slow / fast
     - hold slow / fast
   * - global route
     - -0.897 / +2.830
     - -0.737 / -1.007
   * - repair_design
     - -0.900 / +2.826
     - -0.737 / -1.007
   * - repair_timing -setup
     - +0.138 / +2.826
     - -0.737 / -1.007
   * - repair_timing -hold (715 endpoints, 855 delay cells; RSZ-0064: not all within the margin)
     - +0.138 / +2.826
     - +0.078 / -0.065
   * - legalized and routed again incrementally
     - -0.558 / +2.826
     - +0.083 / -0.064
   * - antenna repair (1,346 antenna cells) and incremental route
     - -0.606 / +2.826
     - -0.076 / -0.284

136,695 cells at the end. On this placement the hold repair finished in about 15 minutes, where on the placement
without the channel it printed no finished iteration in 16 minutes at 8 threads (``runs/back_main.rst``).

The channel gives the corner's nets a legal way to the band, but the overflow total is unchanged: the traffic over
the macros decides it. The next change is to the placement of the read sides, which the plan puts in the band.

signoff's logic checks on this tree (``signoff run`` with a copy of the configuration whose final database is
``build/back_gap/cts.odb``, ``--only structure,crossings,equiv,rtl,gatesim``, 17:02): structure 7 of 7, equiv 6 of 6,
crossings 8 of 8, rtl 6 of 6 and gatesim 16 of 16 items passed. That run is not a sign-off: the database is not
routed, and the configuration was a scratch copy.

Area after the clock tree
-------------------------

``make final-check PNR_FINAL_DB=build/back_gap/cts.odb PNR_DIR=build/pnr_gap`` (with ``-o`` on the database, 17:37)
on the database after the tree and its repair: the standard cells cover 3,071,939 um2 (134,024 cells), 66.45% of
the core less the macros and the keep-out (4,622,892 um2); the floorplan checks pass, and the region table reads
68.2% over all rows, 61.0 to 76.5% by region, and 85.2% in the rows outside the regions' boxes (the channel beside
the keep-out and the gaps at the macros). At 53% of this cell area, with the keep-out at W/5 by H/4 and a width
of 1.4 times the height, the outline would be about 3,502 by 2,501 um (solved from the floorplan's utilization
definition). This is an area after the tree, not after routing; routing and hold repair add to it.
