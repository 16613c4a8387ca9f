Global routing: Metal5 over the macros, and the router's rip-up rounds
=====================================================================

Global routes on the placement of ``runs/placement_keepout_channel.rst`` (``build/pnr_gap/place.odb``) and on its
clock-tree database (``build/back_gap/cts.odb``), 18:20 to 19:15 on 2026-12-20.

Why
---

On every earlier run most of the overflow lay over the macros, where Metal5 is the only signal layer. The
congestion report over the south macro of bank slice 7 (x 1,428 to 1,619 um) gave each horizontal gcell edge a
capacity of 0 to 7 tracks, including gcell rows with no shape on Metal5 at all (y 28.8 to 43.2 um, read from the
grid database). A gcell is 7.2 um tall, which holds 17 Metal5 tracks at the 0.42 um pitch, or 14 after the
layer's 0.15 adjustment. The guides that the router wrote fill Metal5 there to the reported capacity and spill
the rest onto Metal3, which the macro blocks.

Cause
-----

The global router (OpenROAD's GlobalRouter, findTransitionLayers and adjustTransitionLayers) takes the first via
above each layer as that layer's default via, unless some vias carry the ``OR_DEFAULT`` property. The first via
above Metal5 is TopVia1 (TopVia1EWNS), whose Metal5 pad is 0.62 um, more than 0.8 of the 0.42 um Metal5 pitch. The
router then treats Metal5 as a layer that needs room for wide vias and halves its capacity over the macros'
Metal4 obstructions. No signal uses TopVia1: signals end on Metal5.

Fix
---

``mark_default_vias`` in ``flow/config.tcl`` (called from ``route_adjustments``, so the placement's congestion route
and every back-end stage use it) gives ``OR_DEFAULT`` to one single-cut via between each pair of signal layers,
found by query: the default via whose lower pad runs along the lower layer and whose upper pad runs along the upper
layer, the smallest if several fit. It picks Via1_XY, Via2_YX, Via3_XY and Via4_YX, the same vias that the detailed
router lists as its defaults (DRT-0167). No via above Metal5 is marked, so Metal5 is no longer halved.

Result on the placement
-----------------------

The placement's congestion route as ``flow/place.tcl`` runs it (5 rip-up rounds, nets of over 1,000 loads set
aside), 2 threads, without and with the marked vias::

    Metal5 derated resources   1,353,843 -> 1,413,073
    Metal5 overflow                4,503 -> 1,195
    total overflow                10,818 -> 2,811
    over the macros                8,721 -> 1,742 (80.6% -> 62.0% of the listed overflow)
    wire length                13,896,604 -> 13,532,932 um

The remaining overflow (``runs/grt_default_vias_placement_congestion.png``) lies at the north-east corner of the
keep-out, where the corner's nets meet the 60 um channel, along the macros' pin edges, and at the lower end of
north channels 2 and 3.

Result after the clock tree
---------------------------

Global route of ``build/back_gap/cts.odb`` with the marked vias (the first step of ``flow/route.tcl``, pin access
and ``global_route -allow_congestion``), by number of rip-up rounds:

.. list-table::
   :header-rows: 1

   * - rounds
     - total overflow
     - wire length (um)
     - threads
   * - 10, without the marked vias (``runs/placement_keepout_channel.rst``)
     - 20,375
     - 16,680,924
     - 4
   * - 5
     - 11,126
     - 15,837,436
     - 3
   * - 10
     - 8,983
     - 16,049,160
     - 3
   * - 20
     - 24,637
     - 17,416,836
     - 4

The router's rounds do not converge here: from 10 to 20 rounds the overflow grew again, and the routes spread
over the keep-out, whose capacity is zero on every layer. Setup at the slow corner on the 20-round routes was
-2.492 ns before repair, against -0.897 ns on the 10-round routes without the marked vias. The flow runs 10 rounds
(``BACK_GRT_ITERATIONS``).

Placement trials with the marked vias
-------------------------------------

``make place`` (4 threads) on the same netlist, judged by the placement's congestion route (5 rounds):

.. list-table::
   :header-rows: 1

   * - placement
     - overflow
     - densest 25 um tile
     - setup WNS, slow (ns)
   * - no fences, 60 um channel beside the keep-out (the flow)
     - 2,811
     - 34
     - +0.026
   * - no fences, 100 um channel (``PNR_KEEPOUT_CHANNEL=100``)
     - 2,491
     - 19
     - +0.032
   * - fence for the corner north of the keep-out (``PNR_CORNER_FENCE=1``)
     - 6,530
     - 42
     - +0.034
   * - the south banks' read sides fenced in the band (``PNR_READ_FENCE=1``)
     - 11,805
     - 41
     - +0.089

Both fences still raise the overflow, as they did before the via marking. The wider channel lowers it by 11% and
halves the densest tile; it moves the macros and is not taken into the flow in this run, since the back end of
this session runs on the 60 um placement.
