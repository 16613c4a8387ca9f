Trial: 100 um keep-out channel and the grid's TopVia1 clean-up, through global route
====================================================================================

Flow of commit 678fe05 (30 um TopMetal1 straps, TopVia1 clean-up in ``flow/grid.tcl``, 100 um channel between the
keep-out and the north row) on the synthesized netlist of the RTL before the BIST hold register (93,693 cells),
2026-12-21 01:11 to 02:00. Floorplan to placement in ``build/trial_ch100`` (``make place``, 4 threads); scan,
clock tree and global route in ``build/trial_ch100b`` (4 threads). The run was stopped after the first global
route, before repair, once its overflow was read.

Grid
----

``flow/grid.tcl`` removed 68 rail-stack TopVia1 arrays that lay on SRAM strap arrays (58 on the 60 um floorplan of
``build/pnr_gap``, ``build/grid_tv1``). Both rails' shapes are connected (PSM-0040). The drop estimate of the grid
stage, cells spread evenly: VDD 7.60 mV (0.634%), VSS 8.47 mV (0.706%), against 7.00 mV and 8.27 mV with 33 um
straps on the 60 um floorplan (``build/pnr_gap/reports/grid.txt``).

Placement
---------

``make place`` took 12 minutes. The floorplan check (``scripts/check_floorplan.py`` on ``grid.odb``) passes all 7
items; utilization 52.96%. Setup WNS +0.032 ns at slow after repair. The regions' density check fails, as before,
on 8 regions between 60.7% and 64.4% (region_density on the pending list).

The placement's congestion route (5 rounds)::

    Metal2   296    Metal3   488    Metal4   614    Metal5   945
    total overflow 2,343 (60 um channel, 33 um straps: 2,811, runs/grt_default_vias.rst)
    densest 25 um tile 20 (60 um: 34)

``runs/trial_channel100_placement_congestion.png`` shows the map: 67.5% of the overflow over the macros, along
their pin edges, and the rest at the keep-out's north-east corner, at the lower end of north channel 3 and across
the south end of the macros of banks 3 and 6.

Global route after the clock tree
---------------------------------

``flow/route.tcl``'s first global route (10 rounds, congestion allowed) on the clock-tree database::

    total overflow 5,427 (60 um channel: 8,983, runs/grt_default_vias.rst)
    over the macros 62.1%, north channel 3 9.8%, north channels 1 and 2 4.9%
    densest 25 um tile 44
    setup WNS -0.414 ns, TNS -5.433 ns at slow before repair (60 um: -0.448 ns, -6.892 ns)

``runs/trial_channel100_grt_congestion.png`` shows the map. The overflow at the keep-out's north-east corner remains:
the corner's nets to the band take the channel and the keep-out's corner, whose capacity is zero. A band of
overflow runs east-west over the lower quarter of the north macros of channels 1 to 3, on Metal5.

Decision
--------

The flow keeps the 100 um channel, the 30 um straps and the TopVia1 clean-up (commit 678fe05). The overflow that
remains is on the pending list.
