Release 1.1, first pass: clock network power recovery on release 1.0's layout
=============================================================================

The first pass of release 1.1 rebuilds the clock network of release 1.0 (commit c4e89a2, ``runs/release_1_0.rst``)
on the same RTL, outline, pins, grid and placement: every stage from the clock tree on runs again with the leaf-cell
clock structure of ``runs/clock_leaf_structure.rst``. Its hand-off views are those of commit 682791b. The content
stamps of its stages (``back/*.inputs``) list the committed files of commit 682791b. The finish stage's code is that
of commit 1217031; every earlier stage's code equals that of commit c725a0d.

The pass meets the clock power, mean insertion, SRAM advance and cell count targets and signs off (SIGNOFF PASS under
``--release``, 31 checks). It misses three items: utilization after routing (50.21% against 52% to 54%), the
``clk`` spread (0.583 ns against 0.5 ns) and the balance of ``reg_clk``. These misses decided a second pass, which
runs the clock tree stage and every stage after it again.

The build started from release 1.0's build (a copy of its ``build/`` folder). make found the content stamps of
synthesis, floorplan, grid, placement and scan unchanged, so ``back/scan.odb`` (38d8dc18b45570af) is release 1.0's.
make then ran the clock tree stage and every stage after it, at the thread counts that the Makefile pins. Figures name
the report that they come from. Paths are under ``build/``.

Stages
------

Hashes are sha256, first 16 digits, of the files of this build.

.. list-table::
   :header-rows: 1

   * - stage
     - ended (2026-12-23)
     - database (sha256, first 16 digits)
   * - scan
     - (release 1.0, 2026-12-22 20:03)
     - ``back/scan.odb`` 38d8dc18b45570af
   * - clock tree
     - 05:48
     - ``back/cts.odb`` bd464f8eaf31ac87
   * - global route with repair
     - 06:21
     - ``back/grt.odb`` e1124905b5e9a7f0
   * - detailed route (12 threads)
     - 06:41
     - ``back/route.odb`` ae2919ae49f467fb
   * - first ECO (12 threads)
     - 07:03
     - ``back/eco.odb`` 5c7215d08251c15a
   * - closing ECO (12 threads)
     - 07:54
     - ``back/eco2.odb`` 59c2a912426c54b2, equal to its round 2 database ``back/eco2_r2.odb``
   * - finish (8 threads), with its last fixes
     - 09:57
     - ``final/shorebird_xpt.odb`` 9c227d20d0fe67a3, ``final/shorebird_xpt.gds`` 719c0a75c5c06054
   * - views
     - 10:13
     - ``views/``: LEF, netlist, SPEF and Liberty of slow, typical and fast, SDC of func, shift and bist;
       ``views/shorebird_xpt.lef`` 190b490e26b5b6cd, equal to release 1.0's committed LEF

``make views-commit`` then renewed the three Liberty models and the three resolved SDC files in ``views/``. The LEF
was unchanged (``git diff --stat views/``). These views are commit 682791b.

Stage figures
-------------

* Clock tree (``back/cts.log``, ``back/reports/cts_*``): 4,471 gate copies and 1,789 leaf buffers; 9 buffers without
  loads removed from ``clk``; 3 clock nets cut with 6 buffers; 12 early-leaf buffers; 361 hold delay cells; setup
  +0.047 ns at slow and hold +0.061 ns at fast after legalization. ``clk`` 3.247 / 3.419 / 3.584 ns at slow on
  placement parasitics (``runs/clock_leaf_structure.rst``).
* Global route after the tree (``back/grt.log``, ``back/reports/congestion.rpt``): the router's final layer table
  gives a total overflow of 236 (Metal4 24, Metal5 212), against 267 in release 1.0; the congestion report lists
  152 edges with an overflow of 216, 214 of it over the macros (``scripts/congestion_map.py``), against 161 edges and
  229 in release 1.0. Setup +0.017 ns at slow and hold +0.051 ns at fast after the antenna cells.
* Detailed route (``back/route.log``): 0 violations.
* First ECO (``back/eco.log``): before any edit setup +0.173 ns at slow and hold -0.020 ns at fast on extracted
  parasitics (release 1.0: +0.140 ns and -0.041 ns); after its routes and antenna round setup -0.109 ns at slow and
  hold +0.012 ns at fast.
* Closing ECO (``back/eco2.log``), judged each round on its own extraction:

  .. list-table::
     :header-rows: 1

     * - round
       - judged (extracted)
       - edits
       - routes
     * - 1
       - setup -0.109 ns (slow), hold +0.012 ns (fast); 66 pins over a limit; 12 antenna nets; no early port flop
       - no port clock buffer, 156 SRAM input buffers, repair (130,190 to 130,376 instances)
       - 271 nets rerouted, 0 violations; three antenna rounds, 0 violations
     * - 2
       - setup -0.006 ns (slow), hold +0.012 ns (fast); 3 pins over a limit; 1 antenna net
       - 17 SRAM input buffers, repair (130,415 to 130,436 instances)
       - 28 nets rerouted, 0 violations; one antenna round, 0 violations
     * - 3
       - setup +0.086 ns (slow), hold +0.214 ns (slow) and +0.012 ns (fast); 2 pins over a limit; no antenna net;
         0 route violations; no early port flop
       - none: the stage's three rounds are spent
       -

  The 2 pins that the last round counts are fanout: ``clock_trunk_east_1/X`` drives 5 cells and 5 antenna diodes,
  and ``fanout27350/X`` 4 cells and 5 antenna diodes. The stage's check counts a diode as a load; sign-off's
  electrical check counts diodes as capacitance and not as fanout (its note), so neither is a miss there. Release
  1.0's closing ECO delayed 33 early port flops by one clock buffer each; release 1.1's finds none.

Sign-off's first judgement, and the finish's last fixes
-------------------------------------------------------

A first finish and views (07:56 and 08:11) were judged before any release run:

* ``make clock-final`` on that layout: ``clk`` 2.990 / 3.243 / 3.460 ns at slow (spread 0.469 ns). Two clock pins of
  ``g_slice[11].u_slice.g_input[0].u_packer`` reached 0.164 ns at typical against sign-off's 0.150 ns: their gate
  copy (``u_head_gate.u_cell_copy_1``) drives two registers 140 um apart, over 33 fF of routed wire against about 23
  fF on the leaf stage's estimate.
* ``signoff run signoff/shorebird_xpt.toml --record --only bench,size,placement,routing,power,slack,exceptions,constrained``
  (08:17 to 08:33): slack failed on output hold at ``reg_ack`` at fast in every mode, -0.021 ns. The port budgets of
  ``reg_clk`` count from the register nearest its mean arrival, ``u_reg.reg_rdata[10]_reg``, which lies behind the
  register port's clock gate and arrives 0.22 ns after ``u_reg.reg_ack_reg`` at fast. The leaf-cell structure builds
  the ``reg_clk`` tree with ``-no_insertion_delay`` as well, which leaves the gated registers of ``reg_clk`` after
  the ungated ones (``reg_clk`` 0.353 to 0.943 ns at slow, against 0.935 to 1.012 ns in release 1.0). The closing
  ECO, which judges slow and fast in one session on the flow's constraints, did not repair the path; a session
  that reads the constraints before the parasitics takes another reference register and reads +0.20 ns there. The
  figures that this run wrote to ``runs/signoff.csv`` were set aside.

The finish stage (``flow/finish.tcl``) therefore judges the closing ECO's database first as sign-off does, one corner
a session on its own extraction: clock pins over 0.140 ns at typical, and output ports with less than 0.02 ns of
hold at fast. It found the two pins above and 8 more of three other copies at 0.142 to 0.146 ns, and ``reg_ack`` at
-0.021 ns. Each of the four copies gets a second copy, which takes one of its two or three registers
(``back/finish.log``). ``reg_ack``'s output buffer gets a delay cell ahead of it. The new cells are placed, their
nets routed, and antennas repaired, before the fill.

* The first run of that stage (08:40 to 08:45) stopped on a judged pin that an earlier split of the same net had
  moved; the stage now takes each judged net once, as it stands before any edit.
* The second (08:51 to 09:11) added the 4 copies and ``finish_hold_4`` (``sg13g2_dlygate4sd3_1``) and rerouted 22
  nets with one antenna round, 0 violations. It hung each new copy's clock, enable and scan-enable inputs on the nets
  of the copy that it splits, which then drove 9 loads against the Liberty's fanout limit of 8: ``make
  clock-final`` counted 5 clock nets over 8, 4 of them without antenna diodes. The record run below read this
  database.
* The third (09:35 to 09:57) hangs a new input that would be a ninth load on the nearest net of a sibling buffer (on
  the same input net, so with the same signal), or failing one on the feed one buffer earlier
  (``back/finish.log``): the four copies' clock inputs went to upper nets of their branches' trees
  (``clknet_3_3__leaf``, ``clknet_3_6__leaf`` of ``north_1``, ``clknet_4_13__leaf`` of ``south_2``, ``clknet_5_6__leaf``
  of ``band_2``), and five enable or scan-enable inputs to other nets of the same signal. 22 nets were rerouted
  with one antenna round, which inserted 8 antenna diodes; the final route has 0 violations. The stage added 5
  cells, and the final database holds 130,435 standard cells (sign-off's ``placed_cells``). The record run read
  130,433 on the database of the second run. The second run's log was overwritten by the third, so the difference
  of 2 cells was not traced.

Record run
----------

``signoff run signoff/shorebird_xpt.toml --record --only bench,size,placement,routing,power,slack,exceptions,constrained
-j 10 --out build/out/signoff_record`` ran from 09:28 to 09:50 on the database of the second finish run
(``runs/release_1_1_first_pass_record_summary.txt``). The record has to be written again before a release run, because
sign-off's record check holds ``power_mw`` within 2% of ``runs/signoff.csv``, and this layout's power lies 6.0%
below release 1.0's recorded 257.938 mW. The 8 checks that it ran pass. Its verdict is PARTIAL, since the other
checks were not run. It wrote the 16 figures of ``runs/signoff.csv`` (commit 682791b): ``power_mw`` 242.447 mW, setup slack
+0.085528 ns, hold slack +0.011737 ns and 130,433 placed cells. The comparison with release 1.0 below quotes
``runs/signoff.csv`` at c4e89a2 and release 1.0's sign-off summary.

Sign-off under the release bars
-------------------------------

``make signoff SIGNOFF_CORES=10`` ran from 10:15 to 10:44 on ``final/shorebird_xpt.odb`` and ``.gds`` of the third
finish run (the hashes of the stage table, as the report's list of inputs gives them). It runs ``signoff run
signoff/shorebird_xpt.toml --release -j 10`` (1,418 s to its last check; ``out/signoff/report.json``,
``out/signoff.log``, ``runs/release_1_1_first_pass_signoff_summary.txt``,
``runs/release_1_1_first_pass_worst_paths.txt``) beside the own checks, then the current-density check and the drop
maps. **SIGNOFF PASS**: 31 checks pass; frozen, levels and faults are not applicable. make ended with exit 2,
because the own check ``final-check`` failed on utilization.

* record: 18 of 18 items pass. Every figure is listed and measured, and the 16 figures lie within 2% of the record
  run's ``runs/signoff.csv`` (a slack within 2% of the period, 0.167 ns). Setup slack is +0.090469 ns against
  +0.085528 ns recorded, hold slack +0.008345 ns against +0.011737 ns, and wire length 11,855,715 um against
  1.18551e+07 um. The other 13 figures equal the digits that the check prints.
* goals: 3 of 3 items pass: ``bench_cycles_per_word`` 1.6162 (at most 1.62), ``die_area_um2`` 8.7875e+06 (at most
  8.84e+06), ``clock_power_mw`` 64.162 mW (at most 68 mW).
* rebuilt: the LEF, the three Liberty models and the three SDC files of ``views/`` equal the built ones (7 of 7).
* slack: 60 of 60 items pass. Setup +0.090 ns at slow in func and bist (``u_reg.bus_addr[6]_reg`` to
  ``bus_rdata[21]_reg`` of ``g_slice[10].u_slice.g_input[0].u_read``). Hold +0.008 ns at fast in func and bist, from
  ``g_slice[11].u_slice.g_input[0].u_packer.wr_data[60]_reg`` to the scan input of the same bit of input 1's packer.
  The launching register is one of the two early registers of the spread miss below.
* clocks: 24 of 24 items pass. Port register skew of ``clk`` 0.241 ns at slow (``g_out[12].u_out.tx_valid_reg`` at
  2.848 ns, mean 3.089 ns), within 0.5 ns. ``reg_clk`` 0.280 ns, within 0.75 ns. Clock-pin transition at typical
  139.6 ps, within 150 ps.
* electrical: 28 of 28 items pass, with no slew, capacitance or fanout miss at any corner. The closest slew is
  ``A_DIN[9]`` of bank 14, 0.529 ns against the macro's 0.5952 ns at slow. The largest fanout is 5
  (``clock_trunk_east_1/X``). Sign-off counts antenna diodes as capacitance and not as fanout (its note).
* antenna, routing, drc, lvs: no antenna net, 0 router violations, no short, LVS clean (398,994 instances, 130,478
  nets, 1,127 ports).
* power 242.4 mW at typical on the workload. ir 0.333% (VDD, 4.00 mV) and 0.354% (VSS, 4.25 mV) against 1.6%.
* mutants 29 of 30 and 18 of 20 in control. Coverage 99.39% of lines and 98.58% of branches. gatesim 18 items.
* wire length 11,855,715 um; 130,435 placed standard cells; 207,140 timed endpoints, 21,240 of them under the 13
  exceptions.

Own checks
----------

The Makefile's ``signoff`` target runs ``make -k`` on ``final-check``, ``clock-final``, ``scan-flush``,
``scan-flush-broken``, ``power-sources-check``, ``bist-kit``, ``bist-kit-fault`` and ``views-check``, in that order,
beside sign-off's run. After that run it runs ``make -k`` on ``em-check`` and ``ir-maps``. make's output of this run
shows every one of them running to its end. The results:

* ``make final-check``: fails on utilization alone. The floorplan check gives outline 3,506.40 by 2,506.14 um
  (ratio 1.3991), keep-out blocked and empty, 16 macros as planned, 1,125 signal pins in order, taps 3 north and 2
  south on TopMetal2, wires on Metal1 to Metal5: 6 passed. Utilization 50.21% lies outside 52.0% to 54.0%: 1 failed.
  The region dump and the region table ran (130,435 cells). The table is reported and not judged. Its densest
  region is ``north_2`` at 64.8%, and ``north_1`` (64.1%) and ``south_1`` (62.4%) are also over 60%.
* ``make clock-final``: the clock report at the three corners (``back/reports/clock_final_*.txt``,
  ``runs/release_1_1_first_pass_clock_final_slow.txt``). This target reports and does not judge; its figures are
  in the table below.
* ``make scan-flush``: 16 chains (25,772 flops) flush after 1,970 shift cycles (``back/scan_flush/sim.log``). ``make
  scan-flush-broken`` fails as it must: chain 0 shows 136 errors with the scan enable of
  ``g_slice[3].u_slice.g_input[0].u_read.row_data[24]_reg`` tied low.
* ``make power-sources-check``: the ten taps match ``power.sources``.
* ``make bist-kit``: BIST passes on all 16 macros of the final netlist with the kit's SRAM model (218 s). ``make
  bist-kit-fault`` fails and names bank 5 alone, as it must (216 s).
* ``make views-check``: LEF 6 of 6. SDC 3 of 3, with the ``clk`` reference register
  ``g_slice[3].u_slice.g_input[1].u_read.rd_row[1]_reg`` at 3.089 / 1.978 / 1.346 ns and the ``reg_clk`` reference
  ``u_reg.wdata_pin[1]_reg`` at 0.348 / 0.221 / 0.150 ns at slow / typical / fast. Liberty: 60 figures compared
  twice at each corner, none off by more than 1 ps (largest 0.23 ps). The moved arc fails as it must (50 ps off).
* ``make em-check``: EM PASS. 1,961,314 strap and via segments are within 70% of the limit at 1.25 times 242.45 mW.
  The worst is 54.7%, a VSS Metal5 strap of the macro grid at (2,925.5, 2,480.6) um. The 102,006 segments on
  instance pins only are not judged (worst 72.3%, a VSS Metal4 pin at (2,923.4, 2,480.6) um).
* ``make ir-maps``: ``power/ir_VDD.png`` and ``power/ir_VSS.png`` (worst 4.00 mV and 4.25 mV). The maps are not
  copied into ``runs/``.

Further queries on the final database, outside ``make signoff``:

* SRAM inputs: no delay cell (``sg13g2_dlygate4sd3_1``) drives a macro input pin, by a query of the macro input
  pins' drivers.
* Cell counts: 130,435 standard cells other than fill and decap cells, 5,150 clock gates and gate copies, and 453
  hold cells (instances named ``holdN`` or ``finish_hold_N``, all ``sg13g2_dlygate4sd3_1``).
* ``make clock-power`` in its clock-only mode with the views' typical SPEF: 8,265 clock network cells, 63.21 mW.
  Sign-off reads 64.16 mW. The difference of 0.95 mW was not traced. The clock-tree cell count below is
  8,265 less the 5,150 gates.

Before and after
----------------

Release 1.0 from ``runs/release_1_0.rst``, ``runs/release_1_0_clock_power.rst``,
``runs/closure_eco2_clock_groups.rst``, ``runs/release_1_0_signoff_summary.txt`` and ``runs/signoff.csv`` at c4e89a2.
The first pass from the reports named in the last column. Clock arrivals are those of ``make clock-final``: late
arrivals with the 1.05 derate, on the views' extracted parasitics. Sign-off's own clock figures leave the derate
out (``clk`` mean 3.089 ns and skew 0.561 ns at slow here, against 3.442 ns and 1.592 ns in release 1.0).

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - first pass of release 1.1
     - target
     - first pass's source
   * - clock network power, typical, workload (sign-off's ``clock_power_mw``)
     - 80.40 mW
     - 64.16 mW
     - at most 68 mW
     - ``out/signoff/report.json``, goals
   * - total power, typical, workload (``power_mw``)
     - 257.938 mW
     - 242.446 mW
     - none
     - ``out/signoff/report.json``
   * - ``clk`` min / mean / max at slow
     - 3.155 / 3.614 / 4.827 ns
     - 2.876 / 3.243 / 3.460 ns
     - mean at most 3.5 ns
     - ``back/reports/clock_final_slow.txt``
   * - ``clk`` spread at slow
     - 1.671 ns
     - 0.583 ns (0.471 ns without the two registers of the finish's copies)
     - at most 0.5 ns
     - same; ``runs/release_1_1_first_pass_clock_groups.rst``
   * - ``clk`` min / mean / max (spread) at typical
     - 2.025 / 2.307 / 3.061 ns (1.036 ns)
     - 1.831 / 2.077 / 2.253 ns (0.421 ns)
     - none
     - ``back/reports/clock_final_typ.txt``
   * - ``clk`` min / mean / max (spread) at fast
     - 1.381 / 1.564 / 2.057 ns (0.676 ns)
     - 1.242 / 1.414 / 1.568 ns (0.325 ns)
     - none
     - ``back/reports/clock_final_fast.txt``
   * - ``clk`` ungated / gated flops at slow, spread and mean
     - 0.464 ns, 3.381 ns / 1.625 ns, 3.759 ns
     - 0.391 ns, 3.227 ns / 0.583 ns, 3.253 ns
     - none
     - ``runs/release_1_1_first_pass_clock_groups.rst``
   * - SRAM advance on each macro's earliest input register, least at slow / typical / fast
     - not measured after routing (0.45 ns at slow on placement parasitics, bank 15, ``runs/closure_pass.rst``);
       on the mean of each macro's registers 1.116 / 0.706 / 0.471 ns
     - 0.942 / 0.577 / 0.376 ns (bank 4 at every corner); on the mean 1.070 / 0.678 / 0.455 ns
     - at least 0.70 / 0.42 / 0.28 ns plus the derate of the unshared paths
     - ``back/reports/clock_final_*.txt``
   * - delay cells on SRAM input pins
     - 3 (bank 15's A_DIN)
     - 0
     - none
     - query of the macro input pins' drivers
   * - ``reg_clk`` min / mean / max at slow
     - 0.935 / 0.972 / 1.012 ns
     - 0.353 / 0.649 / 0.943 ns
     - none
     - ``back/reports/clock_final_slow.txt``
   * - ``clk`` port registers from the mean at slow
     - -0.443 / +0.252 ns
     - -0.253 / +0.110 ns
     - within 0.5 ns
     - same
   * - slowest clock pin at typical / at slow
     - 74.7 ps / 0.118 ns
     - 139.6 ps / 0.234 ns (3,887 of 25,804 pins over 0.150 ns at slow)
     - 150 ps at typical
     - ``out/signoff/report.json``, clocks; ``back/reports/clock_final_slow.txt``
   * - clock nets, largest fanout (own count, antenna diodes included)
     - 7,793, 8
     - 8,267, 10 (``clock_trunk_east_1_net``: 5 cells and 5 antenna diodes)
     - 8 as sign-off counts it
     - ``back/reports/clock_final_slow.txt``
   * - placed standard cells
     - 134,459
     - 130,435
     - fewer than 134,459
     - ``out/signoff/report.json`` (``placed_cells``)
   * - clock-tree cells (clock network less clock gates)
     - 9,679
     - 3,115
     - reported
     - ``make clock-power``
   * - clock gates and gate copies
     - 675
     - 5,150
     - reported
     - ``make clock-power``
   * - hold repair cells
     - 4,232
     - 453
     - reported
     - query of ``final/shorebird_xpt.odb``
   * - utilization after routing
     - 52.61%
     - 50.21%
     - 52% to 54%
     - ``make final-check``
   * - standard cell area
     - 3,063,836 um2
     - 2,923,717 um2
     - none
     - ``out/signoff/report.json`` (``cell_area_um2``)
   * - worst setup / hold slack (sign-off)
     - +0.066 / +0.017 ns
     - +0.090 / +0.008 ns
     - at least 0
     - ``out/signoff/report.json``
   * - static IR drop, VDD / VSS
     - 0.350% (4.20 mV) / 0.359% (4.31 mV)
     - 0.333% (4.00 mV) / 0.354% (4.25 mV)
     - at most 1.6%
     - ``out/signoff/report.json``, ir; ``make ir-maps``
   * - EM, worst strap or via at 1.25 times the workload's power
     - 58.0% (at 257.9 mW)
     - 54.7% (at 242.45 mW)
     - at most 70%
     - ``make em-check``
   * - wire length
     - 11,822,850 um
     - 11,855,715 um
     - none
     - ``out/signoff/report.json``
   * - LEF
     - ``views/shorebird_xpt.lef`` 190b490e26b5b6cd
     - equal (190b490e26b5b6cd)
     - equal to release 1.0's
     - sha256 of ``views/shorebird_xpt.lef``

Setup and hold slack by mode and corner, in ns, from sign-off's figures (release 1.0: its sign-off summary; the first
pass: ``out/signoff/report.json``). func and bist give the same figures in both builds.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, release 1.0
     - setup, first pass
     - hold, release 1.0
     - hold, first pass
   * - func and bist, slow
     - +0.066447
     - +0.090469
     - +0.07775
     - +0.103171
   * - func and bist, typical
     - +2.51176
     - +2.475963
     - +0.052444
     - +0.045257
   * - func and bist, fast
     - +2.93185
     - +2.917297
     - +0.017444
     - +0.008345
   * - shift, slow
     - +1.44029
     - +1.478353
     - +0.077741
     - +0.103231
   * - shift, typical
     - +4.25439
     - +4.278458
     - +0.052338
     - +0.045202
   * - shift, fast
     - +5.86312
     - +5.879008
     - +0.01744
     - +0.00835

The three misses
----------------

Utilization
~~~~~~~~~~~

``make final-check`` reads 50.21% after routing against the specification's 52% to 54%. Release 1.0 met it at
52.61%. The pass keeps release 1.0's outline, taps, keep-out and pins, as the plan of release 1.1 sets, and its LEF
equals release 1.0's. The standard cells fall from 134,459 to 130,435 (4,024 fewer) and their area from 3,063,836
um2 to 2,923,717 um2. Clock-tree cells fall from 9,679 to 3,115 and hold cells from 4,232 to 453, while the clock
gates and copies rise from 675 to 5,150. At a fixed outline, fewer cells lower the utilization. The second pass
keeps the outline, because the top level fixes the taps, so this miss stays listed in ``signoff/pending``
(``utilization_after_routing``).

Clock spread
~~~~~~~~~~~~

``clk`` spreads 0.583 ns at slow (2.876 to 3.460 ns, ``back/reports/clock_final_slow.txt``). The two earliest
registers lie on gate copies that the third finish run added:

.. code-block:: text

   pin                                                          arrival_ns  gated  depth  branch                gate
   g_slice[14].u_slice.g_input[0].u_read.out_word[2]_reg/CLK    2.8762      1      15     clock_branch_band_2   ...u_read.u_out_gate.u_cell_copy_8
   g_slice[11].u_slice.g_input[0].u_packer.wr_data[60]_reg/CLK  2.9234      1      14     clock_branch_south_2  ...u_packer.u_head_gate.u_cell_copy_25
   g_slice[5].u_slice.g_input[0].u_packer.row_data[5]_reg/CLK   2.9888      1      18     clock_branch_north_1  ...u_packer.u_slot0_gate.u_cell_copy_8
   g_out[12].u_out.tx_valid_reg/CLK                             2.9905      0      13     clock_branch_south_3  -

(lines of the per-flop file of ``scripts/clock_groups.tcl`` at slow, in order of arrival; ``depth`` counts the cells
on the clock path). The finish log gives the cause:

.. code-block:: text

   finish: clknet_leaf_38_clock_branch_south_2_net is full; clknet_4_13__leaf_clock_branch_south_2_net takes the new load
   finish: g_slice\[11\].u_slice.g_input\[0\].u_packer.head_clk_copy_1: 1 of 2 registers to g_slice\[11\].u_slice.g_input\[0\].u_packer.u_head_gate.u_cell_copy_25
   finish: clknet_leaf_104_clock_branch_band_2_net is full; clknet_5_6__leaf_clock_branch_band_2_net takes the new load
   finish: g_slice\[14\].u_slice.g_input\[0\].u_read.out_clk_copy_7: 1 of 2 registers to g_slice\[14\].u_slice.g_input\[0\].u_read.u_out_gate.u_cell_copy_8

The finish adds a copy where a clock pin exceeds 0.140 ns at typical after routing. The net that fed the split
copy already drove 8 loads, the Liberty's fanout limit. So the new copy's clock input went to a net one level higher
in its branch's tree, and its single register arrives early. ``out_word[2]`` has 15 cells on its clock path and
arrives 0.323 ns before ``out_word[7]``, which stays on the split copy (16 cells, 3.199 ns). ``wr_data[60]`` has 14
cells and arrives 0.365 ns before ``wr_row[0]`` (15 cells, 3.288 ns). Without these two registers the
spread is 0.471 ns (2.989 to 3.460 ns). The next earliest register, at 2.989 ns, lies on the third finish copy,
which also hangs from an upper net (``clknet_3_6__leaf`` of ``north_1``). The same early launch shortens the worst
hold path at fast, which starts at ``wr_data[60]`` (+0.008 ns, sign-off). The spread miss is listed in
``signoff/pending`` (``clock_spread``).

reg_clk balance
~~~~~~~~~~~~~~~

``reg_clk`` arrives 0.353 to 0.943 ns at slow (spread 0.589 ns), against 0.935 to 1.012 ns in release 1.0
(``back/reports/clock_final_slow.txt``). The leaf-cell structure builds the ``reg_clk`` tree with
``-no_insertion_delay``. The registers behind the register port's clock gate therefore arrive after the ungated
ones, by up to 0.59 ns at slow. ``make clock-power`` shows the tree as 9 ungated buffers, the gate and 9 buffers
below it (levels 4 and 5). Among the 57 port registers, the latest are ``u_reg.reg_rdata[24]_reg``, ``[29]`` and ``[9]``
at +0.294 ns from the mean, and the earliest ``u_reg.req_pin_reg``, ``u_rst_reg.stage2_reg`` and ``u_reg.we_pin_reg``
at -0.294 ns. The port budgets of ``reg_clk`` count from a gated register near the mean, so ``reg_ack`` missed output hold at
fast by 0.021 ns (first judgement above). The finish mended it with the delay cell ``finish_hold_4`` ahead of
``reg_ack``'s output buffer (``output700``). Sign-off's port skew of ``reg_clk`` is 0.280 ns at slow, within 0.75
ns. The miss is listed in ``signoff/pending`` (``reg_clk_balance``).

Global route database and GDS from run to run
---------------------------------------------

A rebuild gives a new ``back/grt.odb`` hash, while ``back/route.odb`` and every later database keep theirs. The
rebuild of commit df7c8fb reproduced release 1.0's ``route.odb`` and every later hash. The cause was shown on
release 1.0's build, not on this one. Three runs of the global route stage (``flow/route.tcl`` with
``BACK_ROUTE_STAGE=global``, 4 threads) ran on release 1.0's ``back/cts.odb`` from 04:01 to 06:29 on 2026-12-23. They
ran in two clones of commit c4e89a2, one at a time, two of them in the same folder with the same environment. They
gave three hashes (57ed843616013591, 5429802ba1cc3687, 15782a9025ed170a), none equal to release 1.0's
3deb80a66881a477. Every report of the stage and ``back/route.guide`` were byte-identical to release 1.0's.

* A byte comparison against release 1.0's ``grt.odb`` finds only inserted 4-byte entries in the pin lists of
  access-point records, with their length fields one higher: 30, 12 and 24 entries in the three runs. Each entry is
  an instance pin's id. Pins of whole instances repeat, and the count of repeats changes from run to run.
* A content dump with the odb Python API (instances, nets and pins, guides, special wires, the router's congestion
  markers, tech layers and vias, each pin's preferred access point) gives the same digest for all four databases.
* In OpenROAD 26Q2, ``dbITerm::setAccessPoint`` appends the pin's id to the access point's list on every call,
  without a check for an entry already there. The incremental global routes after repair and the antenna repair
  assign access points to some instances again, a number of times that varies from run to run. Which command makes
  that number vary was not isolated.
* The detailed route stage runs pin access from the start and writes new access-point records. A session of
  ``read_db``, ``pin_access`` and ``write_db`` (4 threads) on release 1.0's ``grt.odb`` and on one of the new ones
  wrote byte-identical databases (d20f9b7fcf00abcf). So ``route.odb`` carries nothing of the lists. A new
  ``grt.odb`` still changes the content stamp of the detailed route, so make runs it and every later stage again.
* The GDS differs only in its date stamps. KLayout's default save options write the time of writing into the
  library record and each of the 263 cell records (2,112 bytes). With those dates set to zero, release 1.0's GDS and
  a new stream of its DEF have the same hash, and strmcmp reports no difference. The first pass's GDS
  (719c0a75c5c06054) holds the dates of 09:57 on 2026-12-23 in the same way.

Worst paths and layout
----------------------

From ``runs/release_1_1_first_pass_worst_paths.txt`` (every slack, clocks and electrical item there):

.. code-block:: text

   slack      pass setup/func/slow_1p08V_125C: 0.090469 ns (at least 0), u_reg.bus_addr[6]_reg/Q to g_slice[10].u_slice.g_input[0].u_read.bus_rdata[21]_reg/D
   slack      pass hold/func/fast_1p32V_m40C: 0.008345 ns (at least 0), g_slice[11].u_slice.g_input[0].u_packer.wr_data[60]_reg/Q to g_slice[11].u_slice.g_input[1].u_packer.wr_data[60]_reg/SCD
   slack      pass output_hold/func/fast_1p32V_m40C: 0.091035 ns (at least 0), u_rst_reg.stage2_reg/Q to scan_out[15]
   clocks     pass port_skew/func/slow_1p08V_125C/clk: 0.24083 ns (at most 0.5), g_out[12].u_out.tx_valid_reg/CLK at 2.848, mean 3.089; 0 of 1038 port registers over
   clocks     pass slew/func/typ_1p20V_25C: 139.6 ps (at most 150), g_slice[0].u_slice.g_input[0].u_packer.rec_line[4]_reg/CLK; 0 of 25772 pins over
   electrical pass fanout/func/slow_1p08V_125C: 0 pins over; worst clock_trunk_east_1/X 5 (at most 8), fanout27350/X 4 (at most 8)

``runs/release_1_1_first_pass_layout.png`` is the final GDS (``final/shorebird_xpt.gds`` of 09:57,
``scripts/layout_picture.py`` with the platform's layer properties, top metals hidden, 900 by 643 pixels).

Not run or not traced
---------------------

* The repeated global route and the GDS comparison ran on release 1.0's build only. No stage of this build was
  run twice.
* The difference of 2 standard cells between the second and third finish runs (130,433 and 130,435) was not traced.
  The second run's log was not kept.
* The 0.95 mW between ``make clock-power`` in its clock-only mode (63.21 mW) and sign-off's ``clock_power_mw``
  (64.16 mW) was not traced.
* The SRAM advance on each macro's earliest input register was not measured on release 1.0's routed layout.
* ``make final-check`` fails, so ``make signoff`` does not pass on this build. The other own checks pass, and their
  broken copies fail as they must.
