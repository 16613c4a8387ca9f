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
