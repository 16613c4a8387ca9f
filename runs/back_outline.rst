Full pass on the outline sized for the routed cells
===================================================

The flow of commit e11ba99 on the frozen RTL (commit 678fe05), 2026-12-21, on a new machine whose ``build/`` started
empty. Every stage ran from ``make``: synthesis in ``build/synth``; floorplan and grid in ``build/pnr``; placement in
``build/pnr`` (6 threads); scan, clock tree and the global route stage in ``build/back`` (12 threads); detailed
route, ECO, finish and views in ``build/back``, ``build/final`` and ``build/views`` (14 threads).

What changed against ``runs/back_frozen.rst``, each for a finding of that run:

- Outline. ``flow/config.tcl`` sets a cell growth of 1.263, the routed standard-cell area over the synthesized one
  in ``runs/back_frozen.rst`` (3,082,432 against 2,440,497 um2). ``flow/floorplan.tcl`` sizes the outline so that
  the synthesized area times the growth fills 53% of the core less the macros and the keep-out.
- Wire capacitance. The back end's sessions (clock tree, global route stage, ECO) set the signal layers'
  capacitance to the values that the frozen run's ECO fitted to extraction (slow: Metal2 0.141, Metal3 0.169,
  Metal4 0.206, Metal5 0.190 fF/um; the platform's are 0.169, 0.183, 0.167 and 0.086), scaled by corner as
  extraction scales (1.12, 1.0, 0.88).
- Scan. Each chain starts and ends on a flop on an ungated clock branch (the frozen run's port-register skew of
  1.185 ns came from a gated first flop). ``build/back/reports/scan_chains.tsv`` lists no gated end.
- ECO. ``repair_design`` to a 2.0 ns transition and Liberty's 300 fF before timing repair, and one antenna round
  on the detailed routes after the ECO's route.

Synthesis, floorplan, grid, placement
-------------------------------------

- Synthesis: 92,617 standard cells and 16 macros, 25,740 flops (the frozen RTL; same netlist as
  ``runs/back_frozen.rst``).
- Floorplan (``build/pnr/reports/floorplan.txt``): die 3,506.40 by 2,506.14 um (ratio 1.3991), core 3,486.24 by
  2,483.46 um, free area 5,822,585 um2; utilization 41.91% at the floorplan, 52.94% planned after routing. North
  channels 287.22 um, south channels 484.98 um (channels 0 and 1) and 485.46 um (2 and 3); band y = 799.60 to
  1,704.78 um; keep-out x = 0 to 701.28 um, y = 1,315.44 to 1,942.92 um.
- Grid (``build/pnr/reports/grid.txt``): TopMetal1 pairs at W/30 = 116.88 um, TopMetal2 pairs at 99.02 um; drop
  at the assumed 525.5 mW on the unplaced cells 0.631% (VDD) and 0.736% (VSS).
- Placement (6 threads, ``build/pnr/reports/place.txt``): setup WNS -3.288 ns before timing repair, +0.017 ns after
  it and legalization (slow, func); 120,689 cells; the congestion route (5 rounds) overflows 692, 99.0% of it over
  the south macros (``runs/outline_placement_congestion.png``); all rows 47.5% full, no region over 60%, densest
  south channel 2 at 58.1% (``build/pnr/reports/regions.rst``); drop on the placed cells at the assumed 634.4 mW
  0.834% (VDD) and 0.879% (VSS). Placement at a target density of 0.52 instead of 0.60 (``build/pnr_d52``, same
  grid database) gave WNS -2.303 ns before repair but an overflow of 1,340 and 4% more wire (13,960,130 against
  13,424,940 um); the flow keeps 0.60.

The overflow lies in single tile columns over the south macros, near their pin edges, under TopMetal1 straps. The
congestion report gives Metal5 0 to 3 tracks in those tiles. Two probes of the global route on ``build/pnr/place.odb``
(5 rounds, in ``/var/cache``, not part of the flow) removed shapes of the grid first: without the TopMetal1 straps
and their TopVia1 arrays the overflow was 664, without the Metal5 macro straps 743, against 703 with both. So the
grid's shapes are not the cause; the cause was not found.

Scan and clock tree
-------------------

- Scan: 16 chains: 15 on clk of 1,711 or 1,712 flops and one on reg_clk of 64; no chain starts or ends on a gated
  flop (``build/back/reports/scan_chains.tsv``).
- Clock tree (tree 135 s, repair 181 s): after repair and legalization setup +0.097 ns (slow) and hold +0.061 ns
  (slow) and +0.056 ns (fast), 132,987 cells (``build/back/reports/cts_timing.txt``).
- ``make clock-tree`` on ``build/back/cts.odb`` (placement parasitics): clk 2.953 to 3.859 ns at slow (skew 0.906
  ns), reg_clk 0.875 to 0.982 ns; SRAM advance 0.719 / 0.811 / 0.895 ns (min / mean / max) at slow and 0.328 /
  0.387 / 0.440 ns at fast; clk port registers from 0.205 ns below to 0.461 ns above their mean at slow (the late
  end: ``g_out[1].u_out.tx_valid_reg``).

Global route stage
------------------

10 rip-up rounds, congestion kept: pin access and global route 978 s, repair 2,818 s (hold repair most of it).
First global route: overflow 902 (Metal2 1, Metal3 13, Metal4 90, Metal5 798), wire length 15,686,784 um; the
frozen run's was 7,023 (``runs/outline_grt_congestion.png``: 877 listed, 98.4% over the macros).

Worst slack in ns (``build/back/reports/grt_timing.txt``, global-route parasitics with the fitted capacitance):

.. list-table::
   :header-rows: 1

   * - step
     - setup slow / fast
     - hold slow / fast
     - cells
   * - global route
     - -0.691 / +2.876
     - -2.718 / -0.980
     - 132,987
   * - repair_design
     - -0.691 / +2.876
     - -2.702 / -0.972
     - 133,672
   * - repair_timing -setup
     - +0.104 / +2.876
     - -2.702 / -0.972
     - 133,678
   * - repair_timing -hold
     - +0.104 / +2.876
     - +0.063 / +0.060
     - 134,412 (711 delay cells)
   * - legalized, global route again
     - +0.067 / +2.889
     - -0.153 / -0.121
     - 134,412
   * - 1,332 antenna cells
     - +0.060 / +2.899
     - -0.549 / -0.380
     - 135,744

After the antenna cells the worst hold path at slow runs from ``g_slice[14].u_slice.u_sched.din[4]_reg`` (clock
2.978 ns) to ``A_DIN[4]`` of bank 14, whose ``A_CLK`` arrives at 3.229 ns: the SRAM clock is 0.25 ns late against
that flop, where the tree stage measured the bank's clock 0.795 ns early against the mean of its registers. Bank
14's clock tap (``g_slice[14].u_slice.u_bank.u_macro_clock_tap``) is fed by a leaf buffer of the tree
(``clkbuf_leaf_244_clk``, 4 loads), where banks 2 and 13 are fed by the tree's delay buffers
(``build/back/grt.odb``).

Detailed route
--------------

``make build/back/route.odb`` (14 threads), 2,904 s, 8 rounds: 55,086, 7,094, 5,473, 186, 85, 70, 70, 65 violations
(the frozen run: 75,808 after the first round and 3,816 after nine). 1,146,887 vias.

ECO stage
---------

``make build/back/eco.odb`` (``flow/eco.tcl`` of commit e11ba99, 14 threads). Extraction in its own session 135 s;
layer capacitances fitted on 33,627 nets (slow: Metal2 0.134, Metal3 0.176, Metal4 0.196, Metal5 0.181 fF/um,
within 5% of the values that the flow now sets, ``build/back/reports/eco.txt``); repair_design 52 s (154
buffers); setup repair 26 s; hold repair 14 s (517 delay cells); 1,278 nets rerouted; detailed route 3 rounds
(4,723, 783, 669, 67 violations); the antenna round found 167 nets, inserted 253 diodes and 8 jumpers, and its
route ended at 133 violations; route time 2,033 s in all; extraction afterwards 141 s. ``check_antennas`` lists 6
nets after it.

Worst slack in ns (``build/back/reports/eco_timing.txt``, extracted parasitics before and after):

.. list-table::
   :header-rows: 1

   * - step
     - setup slow / fast
     - hold slow / fast
   * - extracted, before the ECO
     - -0.073 / +2.959
     - -0.509 / -0.335
   * - repair_design (estimates for edited nets)
     - -1.754 / +2.959
     - -0.536 / -0.335
   * - repair_timing -setup
     - +0.061 / +2.959
     - -0.536 / -0.335
   * - repair_timing -hold
     - +0.061 / +2.959
     - +0.052 / +0.050
   * - routed, antenna round, extracted again
     - -0.115 / +2.957
     - +0.081 / -0.004

The two setup endpoints after the ECO are the enable pins of the active-map clock gates of out lanes 14 (-0.115 ns)
and 12 (-0.05 ns), from ``u_ref.pop_tick_reg``; the hold endpoint is the scan input of
``g_slice[12].u_slice.g_input[0].u_tracker.line_confirm_reg`` (-0.004 ns at fast)
(``build/back/reports/eco_setup_ends.txt``, ``eco_hold_ends.txt``). ``runs/outline_route_markers.png`` maps the 133
markers: 74 Metal4 shorts, 31 Metal5 shorts, 16 Via4 cut spacing, 6 Metal2 shorts, 4 Metal5 spacing, 2 Metal3
shorts; 93.2% over the macros, most at the south edge of the north macros of banks 13 (52 in one 50 um square) and
9 and 12, and at the north edge of the south macros of banks 10 and 11.

Own checks of the final layout
------------------------------

- ``make final-check``: outline, utilization (53.47%, 3,113,572 um2 of cells; 53% would need 3,518 by 2,513 um),
  keep-out (blocked and empty: no cell, wire, via or pin), macros (all fixed), pins, taps and signal layers pass.
  The region table after routing fails: 8 of 14 regions are over 60% (densest south channel 1 at 68.3%, south
  channel 2 at 68.2%); all rows 54.5% (``build/pnr/final/regions.rst``). The plan's 60% holds before the clock
  tree, where it is met.
- ``make clock-final`` (views' SPEF): clk 2.615 to 6.155 ns at slow (skew 3.540 ns), 1.672 to 3.749 ns at typical
  and 1.120 to 2.398 ns at fast; reg_clk 0.911 to 0.971 ns at slow; clk port registers from 0.207 ns below to 0.217
  ns above their mean at slow;
  SRAM advance 0.194 / 0.862 / 1.010 ns at slow and -0.026 / 0.369 / 0.449 ns at fast (bank 14 the lowest at
  both); largest clock fanout 8; worst clock pin transition 0.090 ns at slow.
- ``make scan-flush``: 16 chains flush after 1,968 shift cycles on the final netlist; ``make scan-flush-broken``
  fails as it must (chain 0: 126 errors).

Sign-off
--------

``signoff run signoff/shorebird_xpt.toml -j 12 --record --out build/out/signoff``, 09:37 to 10:43 (3,890 s), on
``build/final`` of this pass with the configuration of commit e11ba99. Verdict ``SIGNOFF FAIL``: 21 checks pass
(lock, design, size, bench, coverage, mutants, gatesim, structure, equiv, rtl, crossings, sdc, constrained,
exceptions, placement, macros, grid, corners, parasitics, power, goals); open on the pending list of that commit:
routing, antenna, drc, lvs, slack, electrical; failed: ir and clocks.

- ir: ``power.sources: ['TopMetal2', 519.92, 10.0] lies on no wire of VDD``. The configuration still held the feed
  points of the frozen outline. ``make power-sources`` wrote the present die's taps and they replaced the old ones in
  ``signoff/shorebird_xpt.toml``; ``signoff run ... --only power,ir -j 3 --out build/out/signoff_ir`` (1,538 s)
  then passed: drop 0.425% (5.10 mV, at ``clkbuf_4_3_0_clk_regs``) on VDD and 0.406% (4.87 mV, at
  ``u_reg.we_pin_reg``) on VSS at the workload's 268.09 mW (limit 1.6%).
- clocks: its 24 items pass; it failed only because the pending row for the port-register skew had nothing left
  to hold (``nothing fails under the pending row shorebird_xpt:clocks: remove the row``). The row is gone. The
  port registers of clk lie from 0.207 ns below to 0.217 ns above their mean at slow (``make clock-final``).
- power: 268.09 mW at typical on the peak workload (internal 219.0, switching 49.0, leakage 0.05; clock 90.2,
  macros 81.5 mW).
- antenna: 6 nets, worst ``net6805`` on Metal2 at ``fanout30828/A``, ratio 292.0 (limit 200).
- electrical: 51 pins over the slew limit and 23 over the capacitance limit at slow in every mode; the worst is the
  gated clock net of ``g_slice[11].u_slice.g_input[0].u_packer.u_slot1_gate`` (GCLK 531.2 fF against 300 fF, 3.349
  ns; its first buffer's input 3.529 ns against 2.507 ns), and ``A_DOUT[61]`` of bank 10 drives 76.35 fF against the
  macro's 64 fF.
- slack: setup -0.115 ns at slow in func and bist (``u_ref.pop_tick_reg`` to the enable of
  ``g_out[14].u_out.u_active_gate``; 2 endpoints, -0.164 ns in all); hold -0.0039 ns at fast in func, shift and
  bist (``g_slice[9].u_slice.u_bist_cmp.bist_addr[6]_reg`` to the scan input of
  ``g_slice[12].u_slice.g_input[0].u_tracker.line_confirm_reg``).
- routing: 63 markers (36 Metal4 and 18 Metal5 shorts, 4 Via4 cut spacing, 2 Metal5 spacing, 2 Metal2 and 1 Metal3
  shorts) and 16 shorts, among them VDD to ``g_slice[11].u_slice.g_input[1].u_read.stale`` on Metal4 at (2,470.7,
  789.5) um, at the north edge of bank 11's macro.
- lvs: 6 groups of shorted nets; one joins VDD and VSS through ``g_slice[11].u_slice.g_input[1].u_read.stale``.
- drc: 26 markers, 20 M5.b and 6 V4.b, at the macros' edges; the kit's extra rules are left out.
- ``runs/signoff.csv`` holds this run's 16 recorded figures (power 268.091 mW, setup -0.115166 ns, hold -0.003886
  ns, cell area 3,113,570 um2, wire length 12,504,600 um).

No whole run with the new feed points and pending list was made after these changes.
- ``make em-check ir-maps POWER_SIGNOFF=build/out/signoff_ir``: EM PASS, 2,148,410 strap and via segments within
  70% of the limit at 1.25 times 268.09 mW, worst 60.1% (VSS Metal5 strap of the macro grid under the north 5W/6
  tap); drop maps ``runs/outline_ir_VDD.png`` and ``runs/outline_ir_VSS.png``.
