Release 1.0: the whole flow from a clean checkout
================================================

Release 1.0 is commit c4e89a2. Its RTL is that of commit e44b654 and its flow that of commit fee0d6b; commit
c4e89a2 differs from b3a798a only in the three Liberty models of ``views/``, which no stage reads.

A clean clone of commit b3a798a, with ``build/`` a link to an empty folder under ``/var/cache``, ran ``make views``
from 19:50 to 22:12 on 2026-12-22: every stage from synthesis to the hand-off views, at the thread counts that the
Makefile pins. ``make views-commit`` then copied the built views into ``views/`` (commit c4e89a2), and
``make signoff SIGNOFF_CORES=8`` and ``signoff run signoff/shorebird_xpt.toml --record`` ran on that build. Figures
name the report that they come from; all paths are under ``build/`` of that clone.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - database (sha256, first 16 digits)
   * - synthesis
     - 19:52
     - ``synth/shorebird_xpt.v`` dbcfa85c5100cf6b
   * - floorplan, grid
     - 19:52, 19:53
     - ``pnr/floorplan.odb`` ea81fde2d0e8ed6b, ``pnr/grid.odb`` 09fe4798e4db41bb
   * - placement
     - 19:59
     - ``pnr/place.odb`` 999fde727336610c
   * - scan
     - 20:03
     - ``back/scan.odb`` 38d8dc18b45570af, equal to that of ``runs/closure_pass.rst``
   * - clock tree
     - 20:10
     - ``back/cts.odb`` f99983abd54fae81, equal to that of ``runs/closure_pass.rst``
   * - global route with repair
     - 20:46
     - ``back/grt.odb`` 3deb80a66881a477
   * - detailed route (12 threads)
     - 21:06
     - ``back/route.odb`` 7bf1ef17bc741eae
   * - first ECO (12 threads)
     - 21:26
     - ``back/eco.odb`` f8a5e3505c7db4cb
   * - closing ECO (12 threads)
     - 21:55
     - ``back/eco2.odb`` 380f53705dff5d90
   * - finish (8 threads)
     - 21:57
     - ``final/shorebird_xpt.odb`` f8728b5ecef6406c, ``final/shorebird_xpt.gds`` 59a58619c2c3776f
   * - views
     - 22:12
     - ``views/``: LEF, netlist, SPEF and Liberty of slow, typical and fast, SDC of func, shift and bist

Stage figures
-------------

* Global route after the tree (``back/grt.log``, ``back/reports/congestion.rpt``): setup -1.397 ns at slow before
  repair, +0.071 ns after; hold +0.064 ns at slow and -0.004 ns at fast after repair; +0.050 ns setup after the
  antenna cells. These equal the figures of ``runs/closure_pass.rst``. The router's final report (GRT-0096) gives a
  total overflow of 267, by layer: Metal4 43, Metal5 224. The congestion report lists 161 edges with an overflow
  of 229 (223 horizontal, 6 vertical), 228 of it over the macros (``scripts/congestion_map.py``,
  ``runs/release_1_0_grt_congestion.png``). ``runs/closure_pass.rst`` gives the congestion report's sum of its
global route at 8 threads: 229 (224 horizontal, 5 vertical). The stage runs at 4 threads here.
* Detailed route (``back/route.log``): 0 violations.
* First ECO (``back/eco.log``): before any edit setup +0.140 ns at slow, hold -0.175 ns at slow and -0.041 ns at
  fast on extracted parasitics; after repair setup +0.080 ns, hold +0.082 / +0.050 ns on estimates. These equal
  the figures of ``runs/closure_pass.rst``.
* Closing ECO (``back/eco2.log``), judged each round on its own extraction:

  .. list-table::
     :header-rows: 1

     * - round
       - judged (extracted)
       - edits
       - routes
     * - 1
       - setup -0.126 ns (slow), hold -0.013 ns (fast); 43 pins over a limit; 3 antenna nets; 33 early port flops
       - 33 port clock buffers, 159 SRAM input buffers, repair (134,187 to 134,414 instances)
       - 346 nets rerouted, 0 violations; one antenna round, 0 violations
     * - 2
       - setup +0.064 ns, hold +0.018 ns (fast); 1 pin over a limit; no antenna net
       - 32 SRAM input buffers, repair (134,435 to 134,475 instances)
       - 54 nets rerouted, 0 violations
     * - 3
       - setup +0.066 ns (slow), hold +0.078 ns (slow) and +0.017 ns (fast); no pin over a limit; no antenna net;
         0 route violations; no early port flop
       - clean: the stage ends
       -

  The edits are those of ``runs/closure_eco2.rst``, with the same counts in each round and the same instance count
  (134,475). Since commit fee0d6b the stage lists the port registers in name order; in the build of that record the
  order followed the timer's memory.
* Finish (``back/finish.log``): 30 supply gaps joined on Metal5.
* Views: the LEF and the three SDC files equal the committed ones of commit b3a798a. The Liberty models differ:
  ``signoff run signoff/shorebird_xpt.toml --only rebuilt`` on the committed models of b3a798a failed at typical and
  fast on the setup and hold arcs of ``rx_data[596]`` (typical: -1.16844 ns committed against -1.15634 ns built;
  the tolerance is 1% or 0.5 ps). The stages before the closing ECO reproduce those of the closure pass, and the
  closing ECO is the one stage whose code changed since that build, so the difference comes from it. ``make
  views-commit`` renewed the three models (commit c4e89a2).

``runs/release_1_0_layout.png`` is the routed GDS (``scripts/layout_picture.py`` with the platform's layer
properties, top metals hidden).

Sign-off under the release bars
-------------------------------

``make signoff SIGNOFF_CORES=8`` from 22:56 to 23:41: ``signoff run signoff/shorebird_xpt.toml --release -j 8`` on
``final/shorebird_xpt.odb`` and ``.gds`` (2,041 s to its last check; ``out/signoff/report.json``,
``runs/release_1_0_signoff_summary.txt``, ``runs/release_1_0_worst_paths.txt``), beside the own checks, then the
current density and the drop maps. make ended with exit 0. **SIGNOFF PASS**: 31 checks pass; frozen, levels and
faults are not applicable.

* record: 18 of 18 items pass: every figure is listed and measured, and the 16 figures lie within 2% of
  ``runs/signoff.csv`` of ``runs/closure_eco2.rst`` (a slack within 2% of the period, 0.167 ns). Setup slack moved
  from +0.017 ns to +0.066 ns; the other 15 figures are equal to the digits that the check prints.
* rebuilt: the LEF, the three Liberty models and the three SDC files equal the built ones (7 of 7).
* slack: setup +0.066 ns at slow (``u_reg.bus_addr[1]_reg`` to ``bus_rdata[16]_reg`` of
  ``g_slice[3].u_slice.g_input[1].u_read``), hold +0.017 ns at fast (``u_sched.din[9]_reg`` of bank 11 to a
  packer's scan input), in func, shift and bist at every corner.
* clocks: port register skew 0.422 ns at slow (``g_out[13].u_out.tx_valid_reg`` at 3.020 ns, mean 3.442 ns), within
  0.5 ns.
* electrical: no slew, capacitance or fanout miss at any corner; the closest slew is ``A_BIST_DIN[19]`` of bank 7,
  0.536 ns against the macro's 0.5952 ns at slow.
* antenna, routing, drc, lvs: no marker, no short, LVS clean; 0 router violations.
* power 257.9 mW at typical on the workload; ir 0.350% (VDD) and 0.359% (VSS, 4.31 mV) against 1.6%.
* mutants 29 of 30 and 18 of 20 in control; coverage 99.39% of lines and 98.58% of branches; gatesim 18 items.
* wire length 11,822,850 um; 134,459 placed standard cells; 193,806 timed endpoints, 21,264 of them under the 13
  exceptions.

Record run
----------

``signoff run signoff/shorebird_xpt.toml --record -j 10 --out build/out/signoff_record`` (the command of ``make
signoff-record``, started by hand in a second clone of commit c4e89a2 whose ``build/`` links to the same folder) on
the same database, from 23:41 to 00:16 on 2026-12-23 (1,606 s to its last check;
``runs/release_1_0_record_summary.txt``): **SIGNOFF PASS**, 30 checks pass; frozen, levels, faults and record are not
applicable. It wrote the 16 figures to ``runs/signoff.csv``: against the record of ``runs/closure_eco2.rst``, setup
slack is +0.066447 ns instead of +0.016916 ns and hold slack 0.01744 ns instead of 0.017441 ns; the other 14 figures
are unchanged.

Own checks
----------

The own checks of ``make signoff`` on the same database (``signoff_make.log`` of the run):

* ``make final-check``: outline 3,506.40 by 2,506.14 um, utilization 52.61% (3,063,836 um2 of cells over 5,823,239
  um2), keep-out blocked and empty, 16 macros as planned, 1,125 signal pins in order, taps 3 north and 2 south,
  wires on Metal1 to Metal5: 7 passed.
* ``make clock-final`` (``runs/release_1_0_clock_final_slow.txt``): ``clk`` 3.155 / 3.614 / 4.827 ns (min / mean /
  max) at slow, 2.025 / 2.307 / 3.061 ns at typical, 1.381 / 1.564 / 2.057 ns at fast; port registers -0.443 /
  +0.252 ns from the mean at slow; SRAM advance on the mean of each macro's registers 1.116 / 1.504 / 1.943 ns
  (least / mean / most) at slow, least 0.706 ns at typical and 0.471 ns at fast; slowest clock pin 0.118 ns at slow;
  largest clock-net fanout 8. These equal the figures of ``runs/closure_eco2.rst``.
* SRAM inputs: 3 hold delay cells (``sg13g2_dlygate4sd3_1``) drive A_DIN[51], A_DIN[56] and A_DIN[57] of bank 15,
  and no other macro input, by a query of the macro input pins' drivers on ``final/shorebird_xpt.odb``.
* ``make scan-flush``: 16 chains (25,772 flops) flush after 1,970 shift cycles; ``make scan-flush-broken`` fails as
  it must.
* ``make bist-kit``: BIST passes on all 16 macros of the final netlist with the kit's SRAM model; ``make
  bist-kit-fault`` fails and names bank 5 alone, as it must.
* ``make views-check``: LEF 6 of 6, SDC 3 of 3, Liberty 60 figures at each corner with none off by more than 1 ps
  (largest 0.21 ps); the moved arc fails as it must.
* ``make power-sources-check``: the ten taps match ``power.sources``.
* ``make em-check``: EM PASS, 2,110,254 strap and via segments within 70% of the limit at 1.25 times 257.9 mW, worst
  58.0% (VSS Metal5 strap of the macro grid at (2,925.5, 2,480.6) um); segments on instance pins only are not
  judged (worst 76.6%). ``make ir-maps``: ``runs/release_1_0_ir_VDD.png`` and ``runs/release_1_0_ir_VSS.png``
  (worst 4.20 mV and 4.31 mV).
* ``make cell-sources``: ``doc/cell_sources.rst`` from this layout is unchanged (134,459 standard cells, 16 macros).

A first try that was stopped
----------------------------

The first start of ``make signoff`` (``SIGNOFF_CORES`` 10) ran beside a ``signoff run --record -j 5`` on the same
build, from 22:16. At 22:31 and 22:39 the kernel's out-of-memory killer stopped a Python process of 13.0 GB and
11.7 GB resident (``dmesg``); the record run ended with exit 137, and neither run printed a verdict. Each had passed
19 checks by then, with none failed. The own checks of that start passed, and their broken copies failed as they
must; the drop maps failed for want of signoff's drop analysis. The two runs were then made one after the other.
