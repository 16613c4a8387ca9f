Full pass on the frozen RTL: synthesis to GDS, ECO and sign-off
=============================================================

The flow of commit 82e9192 on the RTL of commit 678fe05 (the BIST ``hold`` and ``records_clear`` registered in each
bank slice; RTL freeze), 2026-12-21. Every stage ran from ``make``: synthesis in ``build/synth``, floorplan to
placement in ``build/pnr`` (4 threads), scan, clock tree and global route in ``build/back`` (4 threads), detailed
route, ECO, finish and views in ``build/back``, ``build/final`` and ``build/views`` (10 threads).

A later commit (cc17bfd) changed ``design.json`` (one more bench run, no RTL file). ``make`` dates its stages, so it
ran synthesis, floorplan, grid, placement and scan again after the detailed route. That second placement gave the
same figures to the last digit (WNS 0.06436362736073667 ns, overflow 3,100), and the run was stopped at the clock
tree; the ECO stage and all after it read the detailed route of the first chain (``make ... -o
build/back/route.odb``).

Synthesis, floorplan, grid, placement
-------------------------------------

- Synthesis: 92,633 cells (``build/synth/stat.txt``); 25,740 flops, 32 more than before the RTL change.
- Floorplan: 92,617 cells, 2,440,497 um2, die 3,239.52 by 2,317.14 um, utilization 52.92%
  (``build/pnr/reports/floorplan.txt``). The die follows the cells' area; it was 3,242.88 um wide before.
- Grid: 68 rail-stack TopVia1 arrays removed beside SRAM strap arrays; both rails connected (PSM-0040).
- Placement (12 minutes): setup WNS +0.064 ns at slow in func after repair, 120,427 cells; the congestion route
  (5 rounds) overflows 3,100 (Metal2 to Metal5), 53.6% of it over the macros; 9 of 14 regions over 60%, densest
  64.7% (north channels 1 and 2; ``build/pnr/reports/regions.rst``).

Scan and clock tree
-------------------

16 chains, 25,740 flops (``build/back/reports/scan_chains.tsv``). The tree stage (80 s for the tree, 118 s of
repair) ended at setup +0.087 ns and hold +0.066 ns (slow) and +0.035 ns (fast), 132,534 cells
(``build/back/reports/cts_timing.txt``).

Global route stage
------------------

10 rip-up rounds, congestion kept; pin access and global route 1,222 s, repair 902 s. First global route: overflow
7,023 (Metal2 1,040, Metal3 557, Metal4 3,612, Metal5 1,814), wire length 15,741,900 um. On the 60 um channel the
same stage overflowed 8,983 (``runs/back_routed.rst``).

Worst slack in ns (``build/back/reports/grt_timing.txt``, global-route parasitics):

.. list-table::
   :header-rows: 1

   * - step
     - setup slow / fast
     - hold slow / fast
     - cells
   * - global route
     - -0.416 / +3.006
     - -0.415 / -0.776
     - 132,534
   * - repair_design
     - -0.260 / +3.006
     - -0.415 / -0.762
     - 132,814
   * - repair_timing -setup
     - +0.103 / +3.006
     - -0.415 / -0.762
     - 132,818
   * - repair_timing -hold (453 delay cells)
     - +0.103 / +3.006
     - -0.232 / -0.725
     - 133,273
   * - antenna repair (1,397 antenna cells)
     - -0.093 / +2.977
     - -0.227 / -0.721
     - 134,670

After the antenna cells no antenna violation remains at global route (ANT-0002, 0 nets). One hold endpoint stays:
the scan connection from ``g_slice[3].u_slice.u_bist_cmp.bist_addr[8]_reg`` (clock arrival 1.217 ns at fast) to
``g_slice[3].u_slice.g_input[0].u_packer.wr_data[54]_reg/SCD`` (2.358 ns), -0.721 ns at fast: the BIST compare's
flops sit on the early SRAM clock branch, and the chain stitched by location joins them to a packer flop on a late
branch. Hold repair left it; the ECO stage takes it up.

Detailed route
--------------

``make build/back/route.odb`` from 02:58, 10 threads, rounds 0 to 8, no antenna round: 3,152 s. Violations after
each round: 75,808, 15,444, 12,844, 5,211, 4,822, 4,472, 4,280, 4,136, 3,816 (5,753 after the same rounds on the
60 um channel, ``runs/back_routed.rst``). Of the 3,816: 3,214 shorts (1,821 on Metal4, 1,199 on Metal5, 96 on
Metal3, 98 on Metal2), 454 metal spacing, 148 cut spacing. 91.4% lie over the macros
(``runs/frozen_route_markers.png``), over the lower halves of the north macros of banks 0, 8, 9, 12 and 13, and
2.8% in the corner north of the keep-out. Most shorts are wires on Metal4 over a macro's obstruction. One of them,
``net10072``, runs from a buffer in the band (916.8, 1,360.8 um) to a buffer in the corner north of the keep-out
(593.3, 1,859.8 um) and to two packer loads of bank slice 5: its route crosses the macro of bank 0 rather than the
100 um channel. Wire length 12,386,483 um, 1,177,655 vias.

ECO stage
---------

``make build/back/eco.odb`` (``flow/eco.tcl`` of commit 82e9192), 10 threads. Extraction in its own session 99 s;
the route stage's guides loaded as global routes 6 s; layer capacitances fitted on 32,953 nets in 6 s (slow:
Metal2 0.141, Metal3 0.169, Metal4 0.206, Metal5 0.190 fF/um, against the platform's 0.169, 0.183, 0.167 and
0.086); setup repair 26 s; hold repair 24 s (267 delay cells); 655 nets rerouted; detailed route 749 s, 4 rounds
(5,681, 4,188, 4,175, 3,743 violations); extraction afterwards 102 s.

Worst slack in ns (``build/back/reports/eco_timing.txt``, extracted parasitics before and after):

.. list-table::
   :header-rows: 1

   * - step
     - setup slow / fast
     - hold slow / fast
   * - extracted, before the ECO
     - -0.701 / +2.932
     - -0.374 / -0.690
   * - repair_timing -setup (estimates for edited nets)
     - -0.064 / +2.932
     - -0.374 / -0.690
   * - repair_timing -hold
     - -0.064 / +2.932
     - +0.134 / +0.050
   * - routed and extracted again
     - -0.075 / +2.931
     - +0.001 / -0.014

Before the ECO the worst setup path was a read side's output word in bank slice 6 (-0.70 ns); the BIST hold
path of the first routed run is gone. The ECO's legalization locked every unchanged cell and then set them all
PLACED, the macros included (``make final-check``: "is PLACED, not fixed"). ``flow/eco.tcl`` restores each cell's
own status since commit 7be83fa; that version has not been run.

Finish and views
----------------

``flow/finish.tcl`` placed 167,142 fill cells (no decap) and streamed the GDS with KLayout; ``flow/views.tcl`` wrote
the LEF, the netlist, the SDC, and each corner's Liberty and SPEF in a session of its own.

Sign-off
--------

``signoff run signoff/shorebird_xpt.toml -j 14 --record --out build/out/signoff`` (configuration of commit cc17bfd:
the project's macro model, the kit's extra DRC rules left out), 04:41 to 05:10, 1,721 s for the longest check.
Verdict SIGNOFF FAIL. Passed: lock, design, size, bench, placement, structure, grid, macros, equiv, coverage,
crossings, gatesim (18 of 18, every bench run on the synthesized and final netlists), mutants (29 of 30, 18 of 20
in control), corners, rtl, exceptions, constrained, sdc, goals. Failed only on pending rows that no longer fail:
power, ir, parasitics. Failed: clocks. Open: antenna, electrical, slack, lvs, drc, routing.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - power
     - 263.2 mW at typical on the workload window (177,940 to 266,828 ns): internal 214.1, switching 49.1,
       leakage 0.05 mW; macros 81.5 mW, clock 84.9 mW
   * - ir
     - 5.73 mV (0.477%) on VDD, 4.62 mV (0.385%) on VSS, fed at the five taps of each rail; limit 1.6% at the
       workload (``runs/frozen_ir_VDD.png``, ``runs/frozen_ir_VSS.png``, ``make ir-maps``)
   * - parasitics
     - every net annotated; the scan port nets read now that their names have no brackets
   * - slack
     - setup -0.074 ns at slow in func and bist, 5 of 54,555 endpoints; hold -0.014 ns at fast and -0.011 ns at
       typical in func and bist, 1 endpoint; shift met (setup +1.462 ns, hold +0.047 ns)
   * - clocks
     - skew at port registers 1.185 ns at slow, 0.910 ns typical, 0.712 ns fast (limit 0.5 ns), at
       ``g_slice[3].u_slice.g_input[1].u_packer.wr_data[11]_reg``, the first flop of scan chain 1
   * - electrical
     - slow: 94 pins over slew (worst wire16252/A 3.118 ns, limit 2.507 ns), 110 over capacitance (worst
       ``g_slice[11].u_slice.u_sched.din[16]_reg/Q`` 451.6 fF, limit 300 fF; ``A_DOUT[27]`` of bank 13 139.2 fF,
       limit 64 fF); typical and fast: 1 slew pin (A_DIN[50] of bank 3), 60 and 28 capacitance pins
   * - antenna
     - 170 nets, worst ``_37150_`` on Metal4 at 266.4 (limit 200)
   * - routing
     - 3,679 violations; no open net; 966 shorts in the trace; 1,804 Metal4 and 1,153 Metal5 short markers, 298
       Metal5, 115 Metal4, 18 Metal2 and 2 Metal3 spacing markers, 90 Via4 cut spacing markers
   * - lvs
     - 25 groups of shorted nets, one joining VDD and VSS through a signal net
   * - drc
     - 317 markers: 170 M5.b, 81 V4.b, 45 M4.b, 15 M2.b, 3 M5.e, 2 M3.b, 1 M4.e; no TopVia1 marker (1,304 on the
       first routed GDS); front-end and well rules find none

Worst paths and their causes
----------------------------

Setup, func and bist, slow (``build/out/signoff/timing/func/slow_1p08V_125C/setup.rpt``): from
``g_slice[7].u_slice.g_input[1].u_packer.rec_count[0]_reg`` (clock 3.432 ns through the packer's count clock gate)
to ``g_slice[7].u_slice.g_input[1].u_read.seg_count[2]_reg/D``, arriving at 10.618 ns against 10.544 ns. The path
runs through two sg13g2_buf_1 fanout buffers and 14 gates of the read side's segment logic; ``cell340``
(and3_1) drives 101.5 fF and ``wire29396`` (buf_8) drives 308.6 fF, after which an sg13g2_buf_1 fanout buffer
takes 0.687 ns. Single-drive gates on long wires are the cause; the ECO's repair, on estimated parasitics for the
nets it edits, did not size them.

Hold, func and bist, fast (``hold.rpt``): ``g_slice[13].u_slice.u_sched.din[54]_reg`` to ``A_DIN[54]`` of the macro of
bank 13, arriving at 1.412 ns against 1.427 ns. The macro's clock pin (1.006 ns) is only 0.17 ns earlier than this
flop's (1.179 ns), against a 0.385 ns Liberty hold; the mean advance at fast is 0.344 ns. The hold buffer
``hold30342`` (buf_8) adds 0.067 ns.

Clock skew at a port register: chain 1 starts on a packer's write-data flop behind its clock gate (4.167 ns at
slow against a mean of 2.982 ns for the port registers), since the chains are stitched by location alone.

Own checks of the final layout
------------------------------

``make -k final-check clock-final scan-flush scan-flush-broken power-sources-check -o build/back/route.odb``:

- final-check: outline, utilization (66.78%, 3,082,432 um2 of cells; 53% needs 3,506 by 2,504 um), pins, taps and
  signal layers pass; keep-out fails (wires of 12 nets inside its north-east corner); macros fail (PLACED, above);
  the region table fails (every region over 60% after the tree, repair and antenna cells; densest north channel 1,
  77.6%).
- clock-final: clk latency 2.746 / 3.131 / 4.783 ns at slow (skew 2.037 ns), 1.726 / 1.989 / 3.331 ns at typical,
  1.148 / 1.336 / 2.443 ns at fast; reg_clk skew 0.074 ns at slow. SRAM clock advance over their registers
  0.717 / 0.816 / 0.887 ns at slow, 0.467 / 0.513 / 0.560 ns at typical, 0.312 / 0.344 / 0.377 ns at fast. 8,004
  clock nets, fanout at most 8; clock pin slew at most 0.083 ns at slow.
- scan-flush: "PASS: 16 chains flush after 1968 shift cycles" (25,740 flops); the broken copy (scan enable of
  ``g_slice[6].u_slice.g_input[1].u_read.pace[0]_reg`` tied low) fails on chain 0 as it must.
- power-sources-check: the ten feed points of the configuration lie on the taps of the final database.
- em-check (``make em-check``, 2 threads, 11 minutes): "EM PASS: 2012161 strap and via segments within 70% of the
  limit at 1.25 times the workload's power" (263.23 mW measured); worst VSS Via4 at (2,708.3, 2,291.5) um, 44.6%,
  under the north 5W/6 VSS tap; the per-layer worst segments are in ``doc/grid_results.rst``.
- ir-maps: VDD worst 5.73 mV at (2,221.2, 377.5) um, VSS worst 4.62 mV at (741.8, 1,614.1) um
  (``runs/frozen_ir_VDD.png``, ``runs/frozen_ir_VSS.png``).

Picture
-------

``runs/frozen_layout.png`` (``scripts/layout_picture.py`` on ``build/final/shorebird_xpt.gds``, Metal1 to Metal5)
shows the final layout; wires of the corner's nets run inside the keep-out's north-east corner.
``runs/frozen_grt_congestion.png`` maps the global route stage's last congestion report, and
``runs/frozen_route_markers.png`` the detailed router's 3,816 markers.

What follows
------------

- The routing violations, LVS shorts and DRC markers sit where routes cross the north macros' lower halves and the
  keep-out's corner. Their cause is the global route's overflow there (Metal4 over the macros has no capacity); a
  wider outline (53% needs 3,506 by 2,504 um) or fewer cells is the direct remedy.
- The ECO stage does not repair slew and capacitance, and runs no antenna round.
- Scan stitching does not look at clock arrival at the chains' ends.
- The global-route estimates of capacitance read low against extraction (the ECO's fit); placement and the
  global route stage repair on the platform's values.
