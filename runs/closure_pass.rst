Closure pass on the fixed outline
=================================

A full pass of the flow on the fixed outline (3,506.40 by 2,506.14 um) with the RTL of commit e44b654 (the pop tick
registered in each bank slice and out lane) and the flow of commits 74f88d0 and 78e4e92 (the die given, Metal5
without adjustment, the SRAM output registers at their pins, the designed clock structure, the SRAM taps within
800 um), in ``build/`` (a link to ``/var/cache``). make ran each stage; the thread counts were pinned:
``PNR_THREADS=6`` for placement and ``BACK_THREADS=8`` for the back end. Figures name the report they come from;
all paths are under ``build/``.

Synthesis and floorplan
-----------------------

``synth/stat.txt``: 92,649 standard cells (92,617 at the frozen RTL), 25,772 flops (+32, the pop tick's copies),
2,442,571 um2. ``pnr/reports/floorplan.txt``: die 3,506.40 by 2,506.14 um as given, utilization 41.95% at the
floorplan, 52.98% planned after routing at the cell growth of 1.263.

Placement
---------

``pnr/place.log``, ``pnr/reports/place.txt``, ``pnr/reports/regions.rst``:

* 1,024 SRAM output registers put beside their A_DOUT pins and held through global placement.
* Setup WNS -3.559 ns before timing repair, +0.061 ns after it (slow, func, placement parasitics).
* All rows 47.2% full; densest region north channel 2 at 58.0%; none over the plan's 60%.
* Congestion route (5 rip-up rounds): overflow 239 (Metal4 9, Metal5 230), wire length 12,737,980 um. The pass
  of ``runs/back_outline.rst`` overflowed 692 with 13,424,940 um. The change is Metal5's adjustment, 0.15 to 0
  (``runs/closure_grt_capacity.rst``).
* Drop on the placed cells at the assumed 628.4 mW: 0.787% (VDD), 0.861% (VSS).

Scan and clock tree
-------------------

``back/cts.log``, ``back/reports/cts_*.t*``:

* 675 clock gates moved to the centres of their registers (``back/reports/cts_gates.tsv``).
* 13 branches (4 north channels, 4 south channels, 4 band columns, the corner) with 456 to 1,962 sinks each;
  689 tree roots (13 branches, ``reg_clk``, 675 gated clocks).
* Trunk of 8 ``sg13g2_buf_16``, 5 nodes, spine at y = 1,252.19 um, from x = 407.7 to 3,191.5 um.
* 222 clock nets cut for fanout or reach (564 buffers).
* Branch balance (``back/reports/cts_branches.tsv``): means 2.592 to 3.618 ns before, 3.594 to 3.686 ns after 69
  delay buffers (0.111 ns each).
* SRAM taps (``back/reports/cts_sram_taps.tsv``): each on a delay buffer of its own branch; advance 0.80 to 1.50 ns
  on the mean of the macro's 155 registers and 0.45 to 1.25 ns on the earliest register that drives its inputs.
* Repair: setup +0.031 ns (slow), hold +0.075 / +0.055 ns (slow / fast), placement parasitics
  (``back/reports/cts_timing.txt``); 872 buffers from repair_design, 19 from setup repair, 3,430 hold delay cells
  (1,781 at scan inputs, 3 at SRAM input pins, 1,646 elsewhere, counted on ``back/cts.odb``).
* ``make clock-tree`` at slow (``back/reports/clock_slow.txt``, placement parasitics): ``clk`` 3.324 / 3.803 /
  4.977 ns (min / mean / max) at 25,708 flops; ``reg_clk`` 0.881 / 0.938 / 0.994 ns; port registers -0.414 /
  +0.233 ns from the mean; SRAM advance on the mean 1.070 to 1.837 ns; largest clock-net fanout 8; slowest clock pin
  0.106 ns.

Global route
------------

``back/grt.log``, ``back/reports/congestion.rpt``, ``back/reports/grt_timing.txt``:

* First global route after the tree (10 rip-up rounds): overflow 229 (224 horizontal, 5 vertical), all over the
  macros; the pass of ``runs/back_outline.rst`` overflowed 902 there.
* Setup WNS -1.397 ns (slow), hold -0.107 / -0.088 ns (slow / fast) on global-route parasitics before repair.
* After repair on global-route parasitics (``back/reports/grt_timing.txt``): setup +0.071 ns (slow), hold +0.064 /
  -0.004 ns (slow / fast); 491 buffers from repair_design, 4 from setup repair, 623 hold delay cells. After 1,439
  antenna cells: setup +0.050 ns, hold +0.087 / -0.019 ns. 133,601 instances. Global route 1,297 s, repair 1,998 s.

Detailed route
--------------

``back/route.log``, ``back/reports/route.txt``: 8 rounds at 12 threads, 2,789 s; violations 50,299 after the first
round, 105 after the fourth, and 0 after the eighth. Wire 11,827,070 um (Metal2 2,446,143, Metal3 3,441,397, Metal4
3,706,382, Metal5 2,233,147). The pass of ``runs/back_outline.rst`` ended its 8 rounds with 65.

ECO
---

``back/eco.log``, ``back/reports/eco*.t*``, at 12 threads:

* Extraction as sign-off extracts it, one session a corner (158 s). Before any edit: setup +0.140 ns (slow), hold
  -0.175 / -0.041 ns (slow / fast).
* Fitted capacitance on 32,002 nets (slow, fF/um): Metal2 0.1353, Metal3 0.1702, Metal4 0.1927, Metal5 0.1814,
  within 6.5% of the flow's values (0.141, 0.169, 0.206, 0.190).
* repair_design (167 buffers), setup repair, hold repair (157 delay cells): setup +0.080 ns, hold +0.082 / +0.050
  ns on the extracted parasitics of the untouched nets.
* 598 nets rerouted; detailed route 3 violations. The antenna round found 166 nets, inserted 266 diodes and 4
  jumpers on 3 nets, and the detailed route after it ended with 14 violations (12 Metal5 shorts and 2 Metal2
  spacing; the shorts over the macros of banks 0 and 6, in the tile columns where the global route still
  overflows, ``back/reports/eco_drc.rpt``). 3 nets stay over the antenna ratio (``back/reports/eco_antennas.txt``).
  Route time 2,625 s.
* Extracted again after the routes: setup -0.126 ns at slow (2 endpoints, ``rd_row[3]`` and ``rd_row[1]`` of the
  read side ``g_slice[13].u_slice.g_input[1]``), hold -0.013 ns at fast (2 endpoints, ``wr_data`` of two packers)
  (``back/reports/eco_setup_ends.txt``, ``eco_hold_ends.txt``). 134,187 instances.

Finish
------

Fill, the final database and the GDS by KLayout (``final/shorebird_xpt.gds``) in 2 minutes.

Views
-----

``make views`` at 8 threads (``back/views_*.log``): LEF abstract cut around the keep-out, netlist, SPEF and
Liberty of slow, typical and fast (one session a corner), resolved SDC of func, shift and bist (one session a mode).

Sign-off
--------

``signoff run signoff/shorebird_xpt.toml --record -j 10`` on ``final/shorebird_xpt.odb`` and ``.gds`` (4,000 s;
``out/signoff/report.json``, ``runs/signoff.csv``): **SIGNOFF FAIL**. 22 checks pass: lock, design, size, bench,
placement, structure, coverage (99.39% lines, 98.58% branches), grid, equiv, macros, gatesim (18 items, the BIST on
all 16 macros of the final netlist included), crossings, parasitics, corners, mutants (29 of 30, 18 of 20 in
control), power (257.8 mW at typical on the workload), ir (0.350% VDD, 0.359% VSS), rtl, exceptions (21,264
excepted endpoints of 193,806), constrained, sdc and goals (die area 8,787,529 um2 within 8,840,000). Failed:
clocks, on one item that no pending row named at the time of the run: the port register skew at slow is 0.524 ns
against 0.5 ns (``g_slice[15].u_slice.g_input[0].u_tracker.rx_word[18]_reg`` at 2.917 ns, mean 3.441 ns). Open
(on ``signoff/pending``):

* routing: 2 Metal2 spacing and 9 Metal5 short markers, 6 shorts, over the macros of banks 0 and 3/6 at y about
  2,142 um and 228 um, where the ECO's antenna round routed;
* lvs: 3 groups of shorted signal nets from those shorts; no supply net is shorted;
* drc: 19 M5.b and 2 M2.b;
* antenna: 3 nets (ratios 217, 482 and 385 against 200);
* slack: setup -0.126 ns at slow in func and bist (5 endpoints, from ``u_ref.ref_line_num`` to ``rd_row`` of
  ``g_slice[13].u_slice.g_input[1]``); hold -0.013 ns at typical and fast in every mode (2 packer endpoints);
* electrical: 22 slew misses at slow (worst A_DIN[8] of bank 13, 0.680 ns against 0.595 ns) and 1 capacitance
  miss (315.5 fF against 300 fF).

The survivors of the mutation run are the read side's ``lost`` mutant (``rtl/read_side.sv`` line 407, numbered 110
in this run, 109 in ``runs/back_outline.rst``), equivalent by ``tests/proof/read_lost.sh``, and two scheduler
mutants that change only the order and count of accesses at the macro pins.

Own checks
----------

* ``make final-check``: outline 3,506.40 by 2,506.14 um (1.3991), utilization 52.55% (3,060,093 um2 of cells over
  5,823,239 um2), keep-out blocked and empty, 16 macros as planned, 1,125 pins in order, taps 3 north and 2 south,
  wires on Metal1 to Metal5: 7 passed. Region densities after routing reported, not judged
  (``pnr/final/regions.rst``).
* ``make clock-final`` (extracted parasitics of the views, one session a corner,
  ``back/reports/clock_final_*.txt``): ``clk`` 3.049 / 3.613 / 4.825 ns at slow, 1.969 / 2.306 / 3.028 ns at
  typical, 1.355 / 1.564 / 2.011 ns at fast; ``reg_clk`` mean 0.972 / 0.615 / 0.410 ns; SRAM advance on the mean of
  each macro's registers 1.115 / 1.503 / 1.943 ns (least / mean / most) at slow, 0.705 / 0.948 / 1.210 ns at
  typical, 0.471 / 0.633 / 0.794 ns at fast; slowest clock pin 0.118 ns at slow, none over 0.150 ns; largest
  clock-net fanout 8. The tree over every sink of ``runs/back_outline.rst`` spread 2.615 to 6.155 ns at slow.
* SRAM inputs: 3 hold delay cells drive SRAM pins, A_DIN[51], A_DIN[56] and A_DIN[57] of bank 15 (counted on
  ``final/shorebird_xpt.odb``); bank 15's tap was the least early against its earliest register (0.45 ns on
  placement estimates).
* ``make scan-flush``: 16 chains flush (1,713 or 1,714 flops on ``clk``, 64 on ``reg_clk``); ``make
  scan-flush-broken`` fails as it must.
* ``make bist-kit``: BIST passes on all 16 macros of the final netlist with the kit's SRAM model (364 s);
  ``make bist-kit-fault`` with one stuck cell in bank 5 fails and names bank 5 alone, as it must (368 s).
* ``make views-check``: LEF keep-out (6 items) and the three resolved SDC files pass; the Liberty check fails on
  169 arcs: the models' setup and hold at the inputs carry no derate and read up to 211 ps better than flat timing
  with the SDC's derates at slow (``scan_in[0]``); clock-to-output and the underated figures match within 1 ps. The
  moved arc fails as it must.
* ``make em-check`` (sign-off's drop analysis of this run, currents at 1.25 times 257.8 mW): EM PASS, 2,107,816
  strap and via segments within 70% of the limit, worst 57.9% on a VSS Metal5 strap of the macro grid at (2,925.5,
  2,480.6) um under the north 5W/6 VSS tap; 118,940 segments on instance pins only are not judged (worst 76.5%, a
  macro's Metal4 pin beside that strap). ``make ir-maps``: ``runs/closure_ir_VDD.png``, ``runs/closure_ir_VSS.png``.
  ``make power-sources-check`` passes: the feed points of ``signoff/shorebird_xpt.toml`` are the present die's taps.
