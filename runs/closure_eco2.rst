Closing ECO on the closure pass
===============================

The closing ECO (``flow/eco2.tcl``, ``make eco2``) fixes the last violations of the closure pass
(``runs/closure_pass.rst``) on its routed database ``build/back/eco.odb``. The flow is that of commits 940e9cf (the
stage) and 55cc440 (the supply notches in ``flow/finish.tcl``); the RTL is that of commit e44b654. make ran each
stage in ``build/`` (a link to ``/var/cache``) with ``BACK_THREADS=12`` for the ECO, 8 for the finish and 4 for the
views. Figures name the report they come from; all paths are under ``build/``.

Stages carried over
-------------------

The stages up to ``eco`` are those of the closure pass. Two committed changes touched their inputs without
changing what they do: a comment in ``flow/config.tcl`` (the outline's area, commit 9591b55) and the new ``eco2``
rule in ``flow/back.mk``, with the finish reading ``eco2.odb``. The stamps of those stages were rewritten for the two
files' new checksums. Before that, make redid floorplan, grid, placement and scan once in this pass, after a stamp's
date had changed: ``back/scan.odb`` came out bit-identical (sha256 38d8dc18...), and the clock tree stage was stopped
early, after it had cut short its log, ``back/reports/cts_cells.txt`` and ``cts_timing.txt``. The clock tree stage
was then redone by make in a folder of its own (``/var/cache/shorebird/cts_redo``, ``BACK_THREADS=8`` as in the
closure pass): its ``cts.odb`` is bit-identical to the closure pass's (sha256 f99983ab...), and its log and those two
reports replace the cut ones in ``build/back``.

What the closure pass left
--------------------------

Sign-off on the closure pass (``runs/closure_pass.rst``): setup -0.126 ns (5 endpoints of one read side's row
address), hold -0.013 ns (2 endpoints), one port register 0.524 ns before the mean clock arrival at slow (limit 0.5
ns with macros), 22 SRAM inputs over the macro's 0.5952 ns slew limit at slow, 1 pin over 300 fF, 3 antenna nets,
and 14 detailed-route violations from the first ECO's antenna round, which gave routing, DRC and LVS markers.

The stage
---------

Each round extracts the database as sign-off extracts it, in a session of its own, and judges it: setup and hold
at slow and fast, slew, capacitance and fanout limits, antenna nets, detailed-route violations, and port flops more
than 0.35 ns before the mean ``clk`` arrival at slow. A round with nothing to repair ends the stage; otherwise it
edits, legalizes the edited cells only, reroutes the nets whose pins changed (detailed route up to 10 rounds) and
repairs antennas on the new routes (up to 3 rounds, each with a detailed route). The stage allows three rounds.
The edits:

* Port flops (not clock gates) more than 0.35 ns before the mean get ``sg13g2_buf_2`` at their clock pin until they
  are within it. The flow's extraction read the early register of the closure pass 0.147 ns later than sign-off's
  (3.064 ns against 2.917 ns, mean 3.441 ns in both), hence the margin below sign-off's 0.5 ns.
* SRAM inputs within 10% of their slew limit get an ``sg13g2_buf_4`` beside their driver that drives the pin
  alone. ``repair_design`` rebuffers a net on its estimated wire, which reads less than the extraction; on the first
  try of the stage it left A_DIN[44] of bank 1 (0.657 ns) and A_DIN[30] of bank 15 (0.625 ns) over 0.5952 ns after
  two rounds. A scheduler register (``u_sched.din[*]_reg``, ``sg13g2_sdfrbpq_1``) drives each of them over about
  250 um.
* ``repair_design`` (10% margin on slew and capacitance), setup repair (0.05 ns margin), hold repair (0.05 ns).

Tries that were stopped
-----------------------

* Port registers taken from ``get_fanout`` and ``get_fanin`` with clock gates among them: 377 early at a 0.35 ns
  guard, and 153 at 0.45 ns, most of them clock gates, whose clock pin is early by design; a delay there moves all
  of the gate's registers. Stopped before any route; the stage now takes flops only.
* Flops only at a 0.45 ns guard: no register found, since the flow's extraction reads the early register 0.147 ns
  later than sign-off. Stopped; the guard is 0.35 ns.
* First complete try, without the SRAM input buffers (``/var/cache/shorebird/eco2_v1``): 33 port clock buffers;
  round 1 repaired and rerouted 182 nets, 0 route violations, one antenna round (16 diodes), 0 violations; round 2
  setup -0.007 ns, two A_DIN slew misses; round 3 setup +0.043 ns, hold +0.017 ns, antennas 0, routes 0, the two
  slew misses unchanged. ``signoff run signoff/shorebird_xpt.toml -j 8 --out build/out/signoff_eco2v1`` on it:
  routing, antenna, LVS, slack and clocks passed (port skew 0.422 ns at slow); electrical failed on the two A_DIN
  pins; drc found 19 M5.b markers, which ``runs/closure_pass.rst`` had also shown and had put down to the routing.
  They lie between the macro grid's Metal5 straps and the Metal5 landings of rail via stacks of the same supply net,
  0.135 to 0.205 um apart (the spacing is 0.21 um), at the corners of 10 macros.

The closing run
---------------

``back/eco2.log``, ``back/reports/eco2*.t*``:

.. list-table::
   :header-rows: 1

   * - round
     - judged (extracted)
     - edits
     - routes
   * - 1
     - setup -0.126 ns (slow), hold -0.013 ns (fast); 43 pins over a limit; 3 antenna nets; 33 early port flops
     - 33 port clock buffers, 159 SRAM input buffers (136 on A_BIST_DIN, 23 on A_DIN and A_ADDR), 24 buffers and 5
       resizes from repair_design, 8 resizes and 1 buffer removed by setup repair, 12 hold delay cells
     - 346 nets rerouted, 0 violations; antenna round: 7 nets, 21 diodes, 0 violations; 3,029 s
   * - 2
     - setup +0.019 ns, hold +0.018 ns; 1 pin over a limit (a fanout of 9 that counts an antenna diode); 0 antenna
       nets
     - 32 SRAM input buffers, 3 buffers from repair_design, 5 hold delay cells
     - 54 nets rerouted, 0 violations; no antenna net; 1,272 s
   * - 3
     - setup +0.017 ns, hold +0.017 ns (fast), +0.078 ns (slow); no pin over a limit; 0 antenna nets; 0 route
       violations; no early port flop
     - clean: the stage ends
     -

Instances: 134,187 before, 134,475 after (``back/reports/eco2_cells.txt``). The finish filled 30 gaps of 0.005 to
0.205 um between Metal5 straps and via landings of the same supply net (``back/reports/finish_notches.txt``). The
grid stage causes them; the fix there waits for the next full pass.

Finish and views
----------------

``make finish`` (``back/finish.log``): fill, 30 supply gaps joined on Metal5, the final database and the GDS by
KLayout. ``make views`` at 4 threads: the LEF abstract, netlist, SPEF and Liberty of slow, typical and fast (one
session a corner; setup and hold arcs with the SDC's derates), resolved SDC of func, shift and bist.
``runs/closure_eco2_layout.png`` is the routed GDS (``scripts/layout_picture.py``, top metals hidden).

Sign-off
--------

``signoff run signoff/shorebird_xpt.toml --record -j 10`` on ``final/shorebird_xpt.odb`` and ``.gds`` (3,248 s;
``out/signoff/report.json``, ``runs/closure_eco2_signoff_summary.txt``, ``runs/signoff.csv``): **SIGNOFF PASS**, 29
checks pass; frozen, rebuilt, levels, faults and record are not applicable. The configuration of that run had no
``[[rebuilt]]`` entry; the entries were added after it, with the views of this layout in ``views/``, and
``signoff run signoff/shorebird_xpt.toml --only rebuilt --out build/out/signoff_rebuilt`` passed 7 of 7.

* slack: setup +0.017 ns at slow (``u_ref.ref_line_num[2]_reg`` to ``rd_row[1]`` of
  ``g_slice[8].u_slice.g_input[0].u_read``), hold +0.017 ns at fast (``u_sched.din[9]_reg`` of bank 11 to a
  packer's scan input) (``runs/closure_eco2_worst_paths.txt``).
* clocks: port register skew 0.422 ns at slow (``g_out[13].u_out.tx_valid_reg`` at 3.020 ns, mean 3.442 ns), within
  0.5 ns; clock pin slew within 150 ps at typical.
* electrical: no slew, capacitance or fanout miss at any corner.
* antenna, routing, drc, lvs: no marker, no short, LVS clean.
* power 257.9 mW at typical on the workload; ir 0.350% (VDD) and 0.359% (VSS) against 1.6%.
* mutants 29 of 30 and 18 of 20 in control; coverage 99.39% of lines and 98.58% of branches; gatesim 18 items on
  the synthesized and the final netlist.

Own checks
----------

* ``make final-check``: outline 3,506.40 by 2,506.14 um, utilization 52.61% (3,063,836 um2 of cells over 5,823,239
  um2), keep-out blocked and empty, 16 macros as planned, pins in order, taps 3 north and 2 south, wires on Metal1
  to Metal5: 7 passed.
* ``make clock-final`` (``back/reports/clock_final_*.txt``, ``runs/closure_eco2_clock_final_slow.txt``): ``clk``
  3.155 / 3.614 / 4.827 ns (min / mean / max) at slow, 2.025 / 2.307 / 3.061 ns at typical, 1.381 / 1.564 / 2.057 ns
  at fast; port registers -0.443 / +0.252 ns from the mean at slow; SRAM advance on the mean of each macro's
  registers 1.116 / 1.504 / 1.943 ns (least / mean / most) at slow, least 0.706 ns at typical and 0.471 ns at fast;
  slowest clock pin 0.118 ns at slow; largest clock-net fanout 8.
* SRAM inputs: the same 3 hold delay cells drive A_DIN[51], A_DIN[56] and A_DIN[57] of bank 15 (counted on
  ``final/shorebird_xpt.odb``).
* ``make scan-flush``: 16 chains flush after 1,970 shift cycles; ``make scan-flush-broken`` fails as it must.
* ``make bist-kit``: BIST passes on all 16 macros of the final netlist with the kit's SRAM model; ``make
  bist-kit-fault`` fails and names bank 5 alone, as it must.
* ``make views-check``: LEF 6 of 6, SDC 3 of 3, Liberty 60 figures at each corner with none off by more than 1 ps;
  the moved arc fails as it must.
* ``make em-check``: EM PASS, 2,110,254 strap and via segments within 70% of the limit at 1.25 times 257.9 mW, worst
  58.0% (VSS Metal5 strap of the macro grid at (2,925.5, 2,480.6) um); ``make ir-maps``: ``runs/closure_eco2_ir_VDD.png``
  and ``runs/closure_eco2_ir_VSS.png`` (worst 4.20 mV and 4.31 mV); ``make power-sources-check``: the ten taps match
  ``power.sources``.
* ``make doc-tables``: ``doc/cell_sources.rst`` from this layout (134,459 standard cells, 16 macros); the pin,
  scan-chain and exception tables are unchanged.
