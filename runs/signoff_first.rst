First whole sign-off run
========================

``signoff run signoff/shorebird_xpt.toml -j 6 --record --out build/out/signoff`` from 23:03 on 2026-12-20, on the
routed database of ``runs/back_routed.rst`` before any ECO: ``flow/finish.tcl`` (plain fill cells, GDS streamed
by KLayout) took ``build/back_r8/route.odb`` as its input, since the ECO stage had stopped. The views
(``flow/views.tcl``: LEF, netlist, SDC, and each corner's Liberty and SPEF in a session of its own) were written
from the same database beside the run. The configuration's pending list was the previous one, so the checks that
passed also report its stale rows; ``signoff/pending`` now holds the rows below.

Verdict by check
----------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, coverage, sdc, constrained, exceptions
     - pass
   * - structure, equiv, rtl, crossings, gatesim (every bench run, BIST included, on the routed netlist)
     - pass
   * - placement, macros, grid, corners, clocks
     - pass
   * - antenna
     - 4 nets over the ratio, worst net10419 on Metal3 at 342.5 (limit 200)
   * - power, ir
     - not run: "the parasitics do not fit the layout (net scan_in_buffer\\[9\\] not found)"
   * - parasitics
     - 34 scan port nets have no or partial parasitics (scan_in[*], scan_out[*]), at each corner
   * - electrical
     - 160 pins over the slew limit at slow (worst fanout8472/A, 4.319 ns against 2.507), 103 over the capacitance
       limit (worst fanout8473/X, 634 fF against 300); at fast one SRAM input over the slew limit
       (g_slice[15] A_WEN, 0.383 ns against 0.38)
   * - slack
     - setup -1.092 ns at slow in func and bist (279 endpoints, 74.08 ns in all); hold -0.033 ns slow, -0.122 ns
       typical, -0.167 ns fast (1, 3 and 22 endpoints) in every mode
   * - routing
     - 4 of 15 items: 1,922 Metal4 and 1,892 Metal5 shorts, 320 Metal3, 262 Metal2, 347 Metal5 spacing, 117 Via4
       cut spacing, 96 Metal4 spacing, 44 Metal2 spacing, and 1,734 shorts between nets in the trace
   * - lvs
     - 9 of 10 items: 18 shorts
   * - drc
     - 3 of 13 items: front-end and well rules find nothing; 1,519 markers: 810 TV1.b and 247 TV1.a (TopVia1 cuts
       of the grid that overlap in pairs offset by 0.13 um, near the macros' east and west edges), 70 Slt.c.TM1 (the
       grid's TopMetal1 straps are 33 um wide, over the 30 um at which the kit asks for slits), 195 M5.b, 127 V4.b,
       35 M4.b, 30 M2.b, 2 M3.b, 2 M4.e and 1 M5.e; the kit's extra rules ran too (5,603 s for the check)
   * - mutants, goals
     - pass (28 of 30 and 17 of 20 caught; throughput 1.6162 cycles per word)
   * - frozen, rebuilt, levels, faults
     - not applicable
   * - record
     - 15 figures written to ``runs/signoff.csv`` (setup -1.092 ns, hold -0.167 ns, cell area 3,096,650 um2, wire
       length 12,708,200 um)

The run ended at 00:35 with ``SIGNOFF FAIL``: 10 checks passed; structure, equiv, rtl, crossings, gatesim,
placement, macros, grid, corners, clocks and record failed only on rows of the previous pending list under which
nothing failed any more; routing, antenna, power, ir, drc, lvs, parasitics, slack and electrical are open. The
pending list is now the one in ``signoff/pending``; no run has been made with it.

Worst paths and their causes
----------------------------

Setup, func and bist, slow corner (``build/out/signoff/timing/func/slow_1p08V_125C/setup.rpt``): from
``u_bist.hold_reg`` in the control island to ``g_slice[12].u_slice.g_input[0].u_read.rd_row[1]_reg/D``, 11.935 ns
arrival against 10.843 ns required. The BIST controller's hold signal crosses the die through four buffers
(3.52 to 5.35 ns) into the read side of bank slice 12, where ``cell267`` (nand2_2) drives 333 fF at a 1.63 ns slew
and ``cell329`` (nor4_2) adds 1.34 ns; eight more gates of the read side's next-row logic follow. The hold signal
is static during the BIST sequence, but it enters the read side's row logic in the cycle that it is taken, so
its wire across the die counts in full. Registering it once in each bank slice, as A_BIST_EN already is, would
take the wire out of this path; that is an RTL change and was not made in this session. The 333 fF wire is a
repair that the ECO stage would have made.

Hold, fast corner (``timing/func/fast_1p32V_m40C/hold.rpt``): a scan connection inside one packer, from
``g_slice[11].u_slice.g_input[0].u_packer.wr_data[9]_reg/Q`` to ``row_data[8]_reg/SCD``, no gate between them.
The launch flop's clock comes through the head clock gate (1.233 ns), the capture flop's through the slot-0 gate
(1.634 ns); the 0.40 ns between the two gated branches is more than the flop's 0.134 ns clock-to-output covers.
Hold repair at global route met this endpoint on estimated wires (+0.007 ns fast); the extracted clock wires are
longer. The ECO stage's hold repair would add delay cells here.

Recovery, the reset tree into the corner's packers, is met at slow (+0.79 ns asynchronous group).

Layout
------

The detailed router's 10,824 markers (``build/back_r8/reports/route_drc.rpt``, drawn by ``scripts/congestion_map.py
--markers`` in ``runs/routed_drc_markers.png``) lie 81.5% over the macros, nearly all over the lower halves of three
north macros: bank 0's (x 709 to 900 um), beside the corner, and banks 12 and 13's (x 2,605 to 2,797 and 3,041 to
3,233 um), at the lower end of north channel 3. Another 5.0% lie in the corner north of the keep-out, most at the
keep-out's north-east corner. These are the places where the global route still overflowed
(``runs/grt_default_vias.rst``). sign-off's routing check names shorts of signal wires with VDD and VSS on Metal4 and
Metal5 there, at the SRAMs' Metal4 supply pins and the grid's Metal5 straps, and wires inside the keep-out (27 nets,
``make final-check``). LVS finds 18 shorted groups, one of them VDD with VSS at an instance on the east edge.

``runs/routed_layout.png`` is the routed GDS (``scripts/layout_picture.py``, top metals hidden); the wires on the
keep-out's north-east corner show in it.

Own checks on the same database
-------------------------------

``make final-check`` (``scripts/check_floorplan.py`` and the region table on ``build/final/shorebird_xpt.odb``):
outline, macros, pins, taps and signal layers pass; utilization 66.99% (3,096,653 um2 of cells over 4,622,892
um2), for which 53% would need an outline of 3,512 by 2,508 um; the keep-out fails (wires of 27 nets inside); every
region is over 60% (61.3 to 77.5%, 68.7% over all rows), against a limit that holds before the clock tree.

``make clock-final`` (``scripts/clock_report.tcl`` on the views' extracted parasitics), in ns:

.. list-table::
   :header-rows: 1

   * - corner
     - clk latency min / mean / max
     - clk skew
     - reg_clk latency min / mean / max
     - SRAM clock advance min / mean / max
   * - slow
     - 2.846 / 3.294 / 4.511
     - 1.666
     - 0.888 / 0.924 / 0.954
     - 0.812 / 0.901 / 1.015
   * - typical
     - 1.821 / 2.087 / 2.894
     - 1.073
     - 0.559 / 0.588 / 0.609
     - 0.521 / 0.571 / 0.638
   * - fast
     - 1.215 / 1.405 / 1.958
     - 0.743
     - 0.377 / 0.395 / 0.406
     - 0.355 / 0.385 / 0.447

Every clock net has at most 8 loads; the slowest clock pin transition at slow is 0.122 ns. The worst SRAM input hold
slack is +0.107 ns at slow and +0.004 ns at fast (``g_slice[1]`` A_DIN[2], from signoff's timing tables).

The scan flush (``tests/own/scan_flush/run.sh`` on ``build/views/shorebird_xpt.v``) passes: all 16 chains trace from
scan_in to scan_out (25,708 flops) and flush after 1,966 shift cycles. Its copy with one flop's scan enable tied
low in chain 0 fails as it must ("1 of 16 chains do not flush", ``make scan-flush-broken``). ``make em-check``
fails as unable to run, since the run's report has no power figure; ``make power-sources-check`` passes (the
configuration's feed points lie on the ten taps of the final database).
