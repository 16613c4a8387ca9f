Release 1.1: clock network power recovery, second pass
======================================================

Release 1.1 rebuilds the clock network of release 1.0 (commit c4e89a2, ``runs/release_1_0.rst``) on the same RTL,
outline, pins, grid and placement. Its first pass (commit 682791b, ``runs/release_1_1_first_pass.rst``) signed off
and missed three items: utilization after routing, the ``clk`` spread and the balance of ``reg_clk``. This second
pass runs the clock tree stage again on release 1.0's ``back/scan.odb``, and every stage after it, with four
changes (commit b9100c8), and a fifth in the finish. Release 1.1 is commit 9136e2c. Its build ran in the build folder of
release 1.0, where make's content stamps kept synthesis to scan; ``make signoff`` from a clean checkout with an empty
``build/`` was not run on release 1.1.

Changes from the first pass
---------------------------

* Every net that feeds leaf cells carries at most 7 loads (``BACK_LEAF_FEED_LOADS``): the tool's sink clusters hold
  7, the net cuts cut such a net at 7, and an SRAM tap's feed buffer takes a node on such a net only below 7. A gate
  copy that the finish adds after routing then hangs on the net of the copy that it splits, at the same delay,
  within the Liberty's fanout limit of 8. In the first pass these nets drove 8 loads, the finish hung its two copies
  on upper tree nets, and their two registers came 0.32 to 0.37 ns early: ``clk`` spread 0.583 ns against 0.471 ns
  without them.
* The leaf clusters are cut with the routed wire load of the first pass's leaf nets (``runs/leaf_wire_load.rst``):
  0.212, 0.179, 0.151 and 0.146 fF per um of star for 2, 3, 4 and 5 pins and 0.138 fF/um for more, the 95th
  percentile of each pin count, in place of 0.15 fF/um for every net. In the first pass 9 routed leaf nets carried
  over 30 fF, all of 2 or 3 pins, and the finish split 4 of them.
* ``reg_clk`` takes leaf cells as ``clk`` does: a copy of the register port's clock gate or a leaf buffer at every
  cluster of its registers, below one tree. In the first pass its tree had the gate for a sink with
  ``-no_insertion_delay``, and its gated registers arrived up to 0.59 ns after the ungated ones at slow.
* The closing ECO's limit check counts antenna diodes as capacitance and not as fanout, as sign-off does: a fanout
  miss stands only where the net drives more loads than the limit without its diodes (``flow/eco2.tcl``). On the
  first pass's ``back/eco2.odb`` with its last extraction the check sets aside the 2 misses of that pass
  (``clock_trunk_east_1/X``, 10 loads of which 5 without diodes; ``fanout27350/X``, 9 and 4) and counts 0. With a
  fanout limit of 4 set on the same database it counts 23,399, so it does fail on a net over its limit.
* After the first finish of this pass spread ``clk`` 0.522 ns at slow, the finish gained a slow-corner judge that
  delays a leaf cell whose registers arrive more than 0.47 ns before the latest ``clk`` register, where their setup
  and hold slack allow (below, Finish). Only the finish and the stages after it ran again.

Stages
------

Hashes are sha256, first 16 digits, of the files of this build (``build/``). make found the content stamps of
synthesis, floorplan, grid, placement and scan unchanged, so ``back/scan.odb`` is release 1.0's.

.. list-table::
   :header-rows: 1

   * - stage
     - ended (2026-12-23)
     - database (sha256, first 16 digits)
   * - scan
     - (release 1.0)
     - ``back/scan.odb`` 38d8dc18b45570af
   * - clock tree
     - 15:04
     - ``back/cts.odb`` 9a837643fa3adb57
   * - global route with repair
     - 15:47
     - ``back/grt.odb`` b09581fd2a4f71c0
   * - detailed route (12 threads)
     - 16:08
     - ``back/route.odb`` 3499d5a605200716
   * - first ECO (12 threads)
     - 16:24
     - ``back/eco.odb`` f8bbeefaf0679d4d
   * - closing ECO (12 threads)
     - 17:03
     - ``back/eco2.odb`` 773f5c7f377a8404
   * - finish (8 threads), first run
     - 17:08
     - ``final/shorebird_xpt.odb`` fa33e8cb4d61c4d1 (set aside, below)
   * - finish (8 threads), with the early-leaf delay
     - 17:58
     - ``final/shorebird_xpt.odb`` 71b1d864a1bce017, ``final/shorebird_xpt.gds`` da15e4fc77c519a3
   * - views
     - 18:16
     - ``views/``: LEF (190b490e26b5b6cd, equal to release 1.0's), netlist, SPEF and Liberty of slow, typical and
       fast (one session a corner), SDC of func, shift and bist

The clock tree stage, judged first
----------------------------------

The stage was judged on its own database before global routing: ``make clock-tree`` (``scripts/clock_report.tcl``,
one session a corner, placement parasitics), the load count of every net that feeds leaf cells (a query of
``back/cts.odb``), and ``make clock-power CLOCK_POWER_DIR=...`` (clock-only activity of
``runs/release_1_0_clock_gates.tsv``).

* Leaf cells: 4,477 gate copies and 1,715 leaf buffers on ``clk`` (first pass: 4,471 and 1,789); on ``reg_clk`` 5
  copies of its gate and 4 leaf buffers (``back/reports/cts_reg_gate_leaves.tsv``). 14 tree roots (13 branches and
  ``reg_clk``). 9 buffers without loads removed, 6 clock nets cut with 12 buffers, 57 early leaf cells delayed (first
  pass: 12).
* Nets that feed leaf cells, by loads (antenna diodes aside): 57 with 1, 7 with 2, 14 with 3, 23 with 4, 34 with 5,
  36 with 6, 903 with 7, none with 8.
* Arrivals at slow: ``clk`` 3.272 / 3.436 / 3.619 ns (min / mean / max), spread 0.347 ns (first pass 3.247 / 3.419
  / 3.584 ns, 0.337 ns); ``reg_clk`` 0.563 / 0.592 / 0.659 ns, spread 0.096 ns; port registers 0.162 ns below and
  0.104 ns above the mean.
* SRAM advance on each macro's earliest input register: at least 0.989 / 0.589 / 0.357 ns at slow / typical / fast
  (first pass: 0.962 ns at slow).
* Clock-pin transition: at most 0.128 ns at typical; no clock net over 8 loads.
* Clock network power at typical with clock-only activity: 64.41 mW over 8,360 cells (first pass: 62.57 mW).
* Repair: 381 hold delay cells (first pass: 361); setup +0.042 ns at slow, hold +0.065 / +0.059 ns at slow / fast on
  placement parasitics (``back/reports/cts_timing.txt``); 127,873 instances, macros included.

Global route, route and ECOs
----------------------------

* Global route after the tree (``back/grt.log``): the router's final layer table gives a total overflow of 242
  (Metal4 36, Metal5 206; first pass 236, release 1.0 267). The congestion report lists 160 edges with an overflow
  of 221, 218 of it over the macros (``scripts/congestion_map.py``; first pass 152 edges and 216). After the
  repair and the antenna cells: setup -0.181 ns at slow (total -0.549 ns) and hold +0.041 ns at fast on the global
  route's estimate. The first pass read +0.017 ns there.
* Detailed route (``back/route.log``): 0 violations; 132 nets over the antenna rule, left to the first ECO (first
  pass: 114).
* First ECO (``back/eco.log``): before any edit setup -0.317 ns at slow (total -0.413 ns) and hold 0.000 ns at fast
  on extracted parasitics (first pass: +0.173 ns and -0.020 ns); 316 nets rerouted; after its routes and antenna
  round setup -0.058 ns at slow and hold +0.053 ns at fast (first pass: -0.109 ns and +0.012 ns).
* Closing ECO (``back/eco2.log``), judged each round on its own extraction:

  .. list-table::
     :header-rows: 1

     * - round
       - judged (extracted)
       - edits
       - routes
     * - 1
       - setup -0.058 ns (slow), hold +0.053 ns (fast); 23 pins over a limit; 2 antenna nets; no early port flop
       - no port clock buffer, 201 SRAM input buffers, repair
       - 340 nets rerouted, 0 violations; one antenna round, 0 violations
     * - 2
       - setup -0.018 ns (slow, one endpoint, ``seg_count[6]`` of slice 10 input 0's read side), hold +0.053 ns
         (fast); no pin over a limit; no antenna net
       - repair
       - 11 nets rerouted, 0 violations
     * - 3
       - setup +0.042 ns (slow), hold +0.214 ns (slow) and +0.053 ns (fast); no pin over a limit; no antenna net;
         0 route violations; no early port flop
       - none: clean
       -

  The stage ends clean in its third round, with antenna diodes counted as capacitance (first pass: 2 fanout misses
  counted with diodes, rounds spent). Its database is the second round's. It delays no port flop (release 1.0: 33).
  The first ECO gives margin away at extraction (-0.317 ns against -0.181 ns on the global route's estimate); the
  closing ECO takes it back.

Finish
------

The finish (``flow/finish.tcl``) judges the closing ECO's database one corner a session on its own extraction, as
sign-off does.

* First run (17:08): no clock pin over 0.140 ns at typical and no output short of 0.02 ns of hold at fast, so no gate
  copy and no delay cell. ``make clock-final`` on that layout: ``clk`` 2.950 / 3.250 / 3.472 ns at slow, a spread of
  0.522 ns (attempt 2 for the spread). The 8 earliest registers, 2.950 to 2.952 ns, hang on one leaf buffer of branch
  ``south_0`` (``clock_leaf_south_0_85``); the next come at 3.003 ns. That layout was not sent to sign-off.
* The finish then gained a slow-corner judge (attempt 3): a leaf cell whose registers arrive more than 0.47 ns
  before the latest ``clk`` register gets an ``sg13g2_buf_2`` ahead of its clock input, on the same net, where its
  registers keep 0.15 ns of setup slack on the paths that they launch at slow and 0.08 ns of hold slack at fast.
  The second run (17:58) found one such leaf cell: ``clock_leaf_south_0_85`` at 2.950 ns against the latest
  3.472 ns, setup 3.299 ns, hold 0.198 ns at fast. It added ``finish_late_0`` and rerouted 2 nets, with no antenna
  round. It filled 30 supply notches on Metal5, as in both earlier layouts.

Targets
-------

Figures after routing, at slow unless named; the measure of each is that of release 1.0's record.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.0
     - first pass (682791b)
     - release 1.1
     - bound
     - state
   * - ``clk`` spread, slow, routed, ``make clock-final``
     - 1.671 ns
     - 0.583 ns
     - 0.469 ns (0.522 ns before the finish's early-leaf delay)
     - at most 0.5 ns
     - met (attempt 3 of release 1.1)
   * - ``clk`` mean insertion, same
     - 3.614 ns
     - 3.243 ns
     - 3.250 ns
     - at most 3.5 ns
     - met
   * - SRAM advance on each macro's earliest input register, least
     - 3 delay cells on bank 15
     - 0.942 / 0.577 / 0.376 ns
     - 1.023 / 0.641 / 0.427 ns; no delay cell on an SRAM net
     - hold inequality at slow, typical, fast (0.70 / 0.42 / 0.28 ns); no delay cell on an SRAM net
     - met
   * - ``clock_power_mw`` (own goal)
     - 80.40 mW
     - 64.16 mW
     - 65.08 mW
     - at most 68 mW
     - met
   * - placed standard cells
     - 134,459 (9,679 clock-tree, 4,232 hold)
     - 130,435 (3,115, 453)
     - 130,736 (3,204, 424)
     - fewer than release 1.0, groups reported
     - met
   * - ``reg_clk`` register arrivals, slow
     - 0.935 to 1.012 ns
     - 0.353 to 0.943 ns
     - 0.508 to 0.595 ns; no delay cell on ``reg_ack``
     - one delay; no hold cell on ``reg_ack``
     - met
   * - utilization after routing
     - 52.61%
     - 50.21%
     - 50.25%
     - listed miss (outline held, review M1)
     - open, in ``signoff/pending``
   * - the finish's gate copies
     - (no finish copies)
     - 4
     - 0
     - few
     - met
   * - the closing ECO's rounds
     - clean
     - rounds spent (2 fanout misses counted with diodes)
     - clean in round 3
     - clean
     - met
   * - LEF
     - 190b490e26b5b6cd
     - equal to release 1.0's
     - equal to release 1.0's
     - equal to release 1.0's
     - met

Setup and hold by mode and corner
---------------------------------

Sign-off's slack (ns), setup / hold, from ``signoff run --record`` on the final database
(``build/out/signoff_record/report.json``) and, for the first pass, from its ``--release`` run
(``runs/release_1_1_first_pass.rst``). Release 1.0 recorded +0.066 ns of setup (slow) and +0.017 ns of hold (fast)
as its worst figures (``runs/release_1_0.rst``).

.. list-table::
   :header-rows: 1

   * - mode
     - slow, release 1.1
     - typical, release 1.1
     - fast, release 1.1
     - slow, first pass
     - typical, first pass
     - fast, first pass
   * - func
     - +0.042 / +0.214
     - +2.544 / +0.115
     - +2.971 / +0.053
     - +0.090 / +0.103
     - +2.476 / +0.045
     - +2.917 / +0.008
   * - shift
     - +1.568 / +0.214
     - +4.345 / +0.115
     - +5.911 / +0.053
     - +1.478 / +0.103
     - +4.278 / +0.045
     - +5.879 / +0.008
   * - bist
     - +0.042 / +0.214
     - +2.544 / +0.115
     - +2.971 / +0.053
     - +0.090 / +0.103
     - +2.476 / +0.045
     - +2.917 / +0.008

Setup at slow is 0.048 ns less than the first pass's and 0.024 ns less than release 1.0's. The margin goes at the
first ECO: the extraction reads -0.317 ns where the global route's estimate read -0.181 ns, and the closing ECO
repairs until setup is met and stops there (+0.042 ns on its third extraction, equal to sign-off's). Hold at fast
gains 0.045 ns over the first pass, whose worst hold path started at a register on a gate copy that the finish hung
from an upper tree net.

Sign-off
--------

``make signoff-record`` ran ``signoff run signoff/shorebird_xpt.toml --record -j 10`` on the final database first
(18:17 to 18:49): SIGNOFF PASS, 30 checks pass; frozen, levels, faults and record not applicable; 16 figures
written to ``runs/signoff.csv`` (``runs/release_1_1_record_summary.txt``). The file against release 1.0's, at
commit c4e89a2:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (c4e89a2)
     - release 1.1
   * - ``bench_cycles_per_word``
     - 1.6162
     - 1.6162
   * - ``bench_window_end_ns``
     - 266828
     - 266828
   * - ``bench_window_start_ns``
     - 177940
     - 177940
   * - ``cell_area_um2``
     - 3.06384e+06
     - 2.9263e+06
   * - ``core_area_um2``
     - 8.65794e+06
     - 8.65794e+06
   * - ``die_area_um2``
     - 8.78753e+06
     - 8.78753e+06
   * - ``excepted_endpoints``
     - 21264
     - 21252
   * - ``exceptions``
     - 13
     - 13
   * - ``hold_slack_ns``
     - 0.017441
     - 0.052577
   * - ``max_delays_ns``
     - 8.333
     - 8.333
   * - ``period_ns``
     - 8.333
     - 8.333
   * - ``power_mw``
     - 257.938
     - 243.344
   * - ``setup_slack_ns``
     - 0.016916
     - 0.041503
   * - ``synth_cells``
     - 92649
     - 92649
   * - ``timed_endpoints``
     - 193806
     - 207164
   * - ``wire_length_um``
     - 1.18228e+07
     - 1.18662e+07

``power_mw`` falls 5.7%, beyond the 2% that the ``--release`` record check allows against a file of release 1.0's;
so the record comes first (review L5).

``make signoff SIGNOFF_CORES=10`` then ran ``signoff run signoff/shorebird_xpt.toml --release -j 10`` on the same
database (18:50 to 19:18) beside the own checks of the final layout, and after it the drop checks:

* ``signoff run --release``: SIGNOFF PASS, 31 checks pass, record 18 of 18 against ``runs/signoff.csv``, goals 3 of
  3 (``clock_power_mw`` 65.08 mW against at most 68 mW); frozen, levels and faults not applicable
  (``runs/release_1_1_signoff_summary.txt``; worst path of each slack item in ``runs/release_1_1_worst_paths.txt``).
  Setup +0.0415 ns (func and bist, slow; ``u_ref.ref_line_num[2]_reg`` to ``fetch_row[9]`` of slice 8 input 0's
  read side), hold +0.0526 ns (fast; ``u_ref.line_delay[18]_reg`` to ``line_delay[20]_reg/SCD``), port skew 0.231 ns,
  clock slew 135.8 ps, power 243.34 mW, IR drop 0.346%.
* ``make final-check``: outline, keep-out, macros, pins, supply taps and signal layers pass; utilization 50.25% fails
  (outside 52% to 54%), the one listed miss (``signoff/pending``, ``utilization_after_routing``). Its region dump
  reports, without judging, the routed regions' density (densest north channel 2 at 65.0%).
* ``make clock-final``: as in the section below.
* ``make scan-flush``: 16 chains flush after 1,970 shift cycles, 25,772 of 25,772 scan flops on chains;
  ``scan-flush-broken`` fails as it must (1 of 16 chains does not flush).
* ``make power-sources-check``: the power sources of the sign-off configuration match the ten taps.
* ``make bist-kit``: BIST passes on all 16 macros with the kit's SRAM model; ``bist-kit-fault`` fails on bank 5, as it
  must.
* ``make views-check``: LEF keep-out 6 of 6 (``build/back/views_check/lef.txt``), SDC of func, shift and bist pass,
  Liberty 60 figures compared twice at each corner with 0 failed; the moved arc fails as it must.
* ``make em-check``: EM PASS, 1,962,450 strap and via segments within 70% of the limit at 1.25 times the workload's
  power; worst 54.9% (VSS Metal5 strap at 2,925.5 / 2,480.6 um); 102,308 segments on instance pins only are not
  judged (worst 72.6%).
* ``make ir-maps``: worst drop 4.01 mV (0.334%) on VDD and 4.15 mV (0.346%) on VSS.

``make signoff`` exits with status 2 for ``final-check``'s utilization alone.

Layout and clock
----------------

.. image:: release_1_1_layout.png
   :width: 600

The picture is the final GDS (``final/shorebird_xpt.gds`` da15e4fc77c519a3) drawn by ``scripts/layout_picture.py``
with the platform's layer properties, Metal1 to Metal5 and the macros shown, the top metals hidden.

* ``make clock-final`` (one session a corner, the views' SPEF; ``build/back/reports/clock_final_*.txt``; excerpt at
  slow in ``runs/release_1_1_clock_final_slow.txt``):

  .. list-table::
     :header-rows: 1

     * - figure
       - slow
       - typical
       - fast
     * - ``clk`` min / mean / max (ns)
       - 3.003 / 3.250 / 3.472
       - 1.905 / 2.080 / 2.239
       - 1.298 / 1.419 / 1.543
     * - ``clk`` spread (ns)
       - 0.469
       - 0.334
       - 0.245
     * - ``reg_clk`` min / mean / max (ns)
       - 0.508 / 0.533 / 0.595
       - 0.317 / 0.336 / 0.375
       - 0.213 / 0.227 / 0.250
     * - port registers below / above the mean (ns)
       - 0.242 / 0.146
       - 0.168 / 0.094
       - 0.115 / 0.077
     * - SRAM advance on each macro's earliest input register, least / mean / most (ns)
       - 1.023 / 1.126 / 1.343
       - 0.641 / 0.707 / 0.844
       - 0.427 / 0.471 / 0.567
     * - slowest clock pin (ns)
       - 0.217
       - 0.136
       - 0.085

  The report counts 8,363 clock nets, two over 8 loads: ``clock_trunk_east_1_net`` and ``clock_trunk_east_2_net``
  with 10 each, of which 5 and 6 are cells and the rest antenna diodes (a query of the final database); sign-off's
  electrical check counts diodes as capacitance and passes. Every net that feeds leaf cells drives at most 7 loads
  (57 with 1, 7 with 2, 14 with 3, 23 with 4, 34 with 5, 36 with 6, 903 with 7).
* Per branch, gated and ungated, at slow: ``runs/release_1_1_clock_groups.rst`` (``scripts/clock_groups.tcl`` and
  ``scripts/clock_groups.py``). Gated registers (15,846) arrive at 3.259 ns on average and ungated ones (9,862) at
  3.237 ns.
* Macro input drivers (a query of the final database): no delay cell drives a macro input pin (1,796
  ``sg13g2_buf_4``, 484 ``sg13g2_buf_1``, 100 ``sg13g2_buf_8``, 4 ``sg13g2_buf_2``, 96 flops and 2,064 tie cells).
* Cells (a query of ``final/shorebird_xpt.odb``): 130,736 standard cells, fill aside (release 1.0 134,459, first pass
  130,435), 16 macros, 268,275 fill cells; 5,157 clock gates and copies (675 gates and 4,482 copies, 5 of them of ``reg_clk``'s
  gate), 424 hold delay cells (``sg13g2_dlygate4sd3_1``), 57 early-leaf buffers of the clock tree
  stage and 1 of the finish. ``make clock-power`` on the final database with the clock-only activity counts 8,361
  clock network cells, so 3,204 clock-tree cells besides the gates (release 1.0 9,679, first pass 3,115), and
  estimates 64.415 mW (placement parasitics); sign-off's ``clock_power_mw`` on the workload is 65.08 mW.
* Utilization: ``make final-check`` reads 50.25% (cells 2,926,304 um2 over the free area), outside 52% to 54%; its
  other six items pass (outline, keep-out, macros, pins, supply taps, signal layers).
