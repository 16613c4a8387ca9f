Release 1.6: idle clock gates at the root of their registers
============================================================

Release 1.6 lays out the RTL of commit 66beeb2 (as releases 1.4 and 1.5) with the flow of commit 3a2063f. The
outline, pins, taps, keep-out, grid settings and LEF are those of releases 1.0 to 1.5. Synthesis, the floorplan, the
grid, the placement and the scan stage are release 1.5's: their inputs are unchanged, so the content stamps kept
their databases (``back/scan.odb`` 0f194aca7c1c5a72, built from synthesis in an empty folder for release 1.5,
``runs/release_1_5.rst``). The clock tree stage and every stage after it ran anew on 2026-12-26, at the thread counts
that the Makefile pins. Figures name the report that they come from; all paths are under ``build/`` of that
checkout. Release 1.5 is commit 77d774b (``runs/release_1_5.rst``).

Cause
-----

Release 1.5's clock network took 68.033 mW at typical on the sign-off workload against the goal of 68 mW. Its
5,417 clock gate cells (675 gates and their copies) took 23.29 mW of it, and every copy clocks its latch on every
cycle, whether its enable is high or not: a disabled copy takes 1.78 uW at typical (``out/signoff/power/
instances.tsv`` of release 1.5). Sign-off's activity (``out/signoff/activity/activity.tcl``) shows that the gated
clocks of 259 gates toggle on under 1% of the cycles of their clock:

.. list-table:: Clock gates by the activity of their gated clock, release 1.5, typical, sign-off workload
   :header-rows: 1

   * - gated clock toggles per ``clk`` toggle
     - gates
     - gate cells (gates and copies)
     - power of the gate cells (mW)
   * - 0
     - 72
     - 267
     - 0.473
   * - above 0, under 1%
     - 187
     - 1,288
     - 2.281
   * - 1% to 10%
     - 4
     - 42
     - 0.112
   * - 10% to 30%
     - 221
     - 2,718
     - 12.128
   * - 30% to 60%
     - 15
     - 297
     - 1.886
   * - 60% and more
     - 176
     - 805
     - 6.412

The gates under 1% are the trackers' number, length and predict gates, the packers' record, start and pending
gates, the BIST comparators' command gates and the output lanes' switch, active and shadow gates (the register
port's three gates, on ``reg_clk``, are left as they are). These 256 gates and their 1,273 copies took 2.72 mW, and
the tree above them drove each copy's 5.0 fF clock pin on every cycle.

The change
----------

* ``flow/clock_structure.tcl``, ``build_idle_gate_leaves``: such a gate stays at the root of its registers. Its
  registers are cut as the ungated registers are (8 registers, 60 fF), each cluster gets an ``sg13g2_buf_4`` leaf
  buffer, and the leaf buffers are cut as a copy's registers are (6 loads, 30 fF, the buffer's input capacitance
  for a flop's clock pin); the gate drives the first group and a copy each further one. The clock below the gate
  runs only while the gate is enabled. ``flow/cts.tcl`` selects the gates by instance name (``BACK_IDLE_GATES``).
* ``feed_idle_gates``: the gates' registers sit one leaf buffer deeper than the other registers, so each idle gate
  cell's clock input moves up its tree (up to 3 buffers, within 400 um) where a net has room under its load limit.
* ``feed_late_idle_gates``: a gate cell still more than 0.10 ns after its branch's other registers is fed from its
  branch driver's net, through a root (``sg13g2_buf_16``) beside the driver and a feed (``sg13g2_buf_8``) at each
  group of up to 8 gate cells; a fed gate cell that then comes early gets ``sg13g2_buf_2`` delay buffers between
  its output and its leaf buffers. A tree buffer whose loads all moved is removed.

Four trial trees on release 1.5's ``scan.odb`` (``BACK_CTS_STOP=tree``, placement parasitics, not kept) chose these
steps. Arrivals are at slow.

* Before any move (first pass of the second trial), the idle registers came 0.200 ns after their branch's other
  registers on average, 0.06 ns early to 0.36 ns late.
* First trial, climbing towards the mean of all registers, before the branches are balanced: the gates' registers
  ended 0.57 ns early to 0.57 ns late, and ``clk`` spread 1.033 ns.
* Second trial, climbing towards the branch's own mean: 124 gate cells stayed more than 0.15 ns off it, most of them
  late, because the tree's upper nets drive 8 loads already; ``clk`` spread 0.668 ns, the idle registers' latest at
  3.774 ns against 3.572 ns for the others; clock network 63.605 mW.
* Third trial, feeds hung directly on the branch driver's net: they filled it after 8 groups. This trial stopped
  with STA-0341 ("incomplete command at end of file") right after the taps had collected their tree nodes; the
  cause was not found, and no later run showed it.
* Fourth trial, one root per branch with up to 8 feeds below it: 4 groups of band 3 found no room, and their
  registers came up to 3.757 ns (spread 0.575 ns). A branch now takes a further root when one is full.

Clock tree stage
----------------

Placement parasitics; power by ``make clock-power`` with the clock-only activity (``runs/release_1_0_clock_gates.tsv``
for the enables), arrivals by ``scripts/clock_groups.tcl`` at slow, both on ``back/cts_tree.odb``.

.. list-table:: Clock tree stage, release 1.5 and release 1.6
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - clock gate cells
     - 5,417
     - 4,384
   * - idle gates' leaf buffers, feeds, delay buffers
     - none
     - 903, 68 (13 roots, 55 feeds), 261
   * - clock network power, clock-only activity (mW)
     - 67.894
     - 64.432
   * - ``clk`` at slow, min / mean / max (ns)
     - 3.361 / 3.567 / 3.807
     - 3.181 / 3.441 / 3.605
   * - spread (ns)
     - 0.446
     - 0.423
   * - idle gates' registers, min / mean / max (ns)
     - (copies)
     - 3.181 / 3.424 / 3.572
   * - early-leaf delay buffers
     - 45
     - 84
   * - setup / hold after the stage's repair, placement parasitics (ns)
     - +0.108 / +0.061
     - +0.045 / +0.060

Stages
------

Hashes are sha256, first 16 digits. Synthesis to scan are release 1.5's databases.

.. list-table::
   :header-rows: 1

   * - stage
     - log ended
     - database (sha256, first 16 digits)
   * - synthesis, floorplan, grid, placement, scan
     - release 1.5 (12-26 00:13 to 00:37)
     - ``synth/shorebird_xpt.v`` 933fd102e14a6f3f, ``pnr/place.odb`` c0459d86db8b4149, ``back/scan.odb``
       0f194aca7c1c5a72
   * - clock tree
     - 12-26 07:51
     - ``back/cts.odb`` 2df740607f30a88c
   * - global route with repair
     - 08:25
     - ``back/grt.odb`` f8151f577b831566
   * - detailed route (12 threads)
     - 08:46
     - ``back/route.odb`` 4f7946b91691e35b
   * - first ECO (12 threads)
     - 09:08
     - ``back/eco.odb`` da952e0e334f756b
   * - closing ECO (12 threads)
     - 09:30
     - ``back/eco2.odb`` 06ea050199095eae
   * - finish (8 threads), the third
     - 11:04
     - ``final/shorebird_xpt.odb`` 5df8cd22c2baa187, ``final/shorebird_xpt.gds`` 9cbab583ad762103
   * - views
     - 11:25
     - ``views/``: LEF 190b490e26b5b6cd (equal to releases 1.0 to 1.5), netlist, SPEF and Liberty of slow, typical
       and fast (one session a corner), SDC of func, shift and bist

The finish ran three times on the same ``eco2.odb``. The first, with the flow of commit d71fd56, was stopped when
the closing ECO's report showed two SRAM inputs over their slew limit. The second, of commit 102120e, repaired the
pins over their limits; ``make views`` and ``make signoff SIGNOFF_FLAGS=--record`` followed, and sign-off was stopped
after its timing checks (below). The third, of commit 3a2063f, made the layout of this release.

Sign-off of the second finish
-----------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10`` from 10:13 on the second finish's layout, stopped at 10:45
after 26 of its checks had ended (``out/signoff.log``, kept outside the repository):

* electrical FAIL: slice 10's ``A_BIST_DIN[9]``, ``[11]``, ``[13]`` and ``[15]`` at 0.6285 ns at slow against the
  macro's 0.5952 ns, in every mode; ``fanout28560/X`` at 304.7 fF against 300 fF in mode shift. The finish's judge
  at slow had read the four inputs at 0.578 ns: sign-off takes the slow corner's wire capacitance 1.12 times the
  nominal extraction ("IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and
  0.88"). ``fanout28560`` drives clock gates' test enables on ``scan_en``'s tree, which the functional constraints
  hold constant.
* slack open on the listed shift item only, at -2.7586 ns at slow (release 1.5 -2.7206 ns). The reference register
  came 0.140 ns earlier than release 1.5's (3.1795 against 3.3191 ns), and the path from the ``scan_en`` pin to
  ``u_reg.wdata_pin[2]_reg/SCE`` took 3.2605 ns against 3.0762 ns: three ``sg13g2_buf_1`` of the placement repair
  ahead of ``scan_en_reg_clk_root`` (``fanout23100``, ``fanout23002``, ``fanout23001``) drove 63 to 90 fF at 0.40 to
  0.57 ns of transition (``out/signoff/timing/shift/slow_1p08V_125C/setup.rpt``).
* power PASS: clock network 64.458 mW at typical on the workload (``out/signoff/power/instances.tsv`` by sign-off's
  groups), against the goal of 68 mW. 21 other checks passed (lock, design, size, bench, structure, antenna, grid,
  equiv, placement, coverage, macros, gatesim, parasitics, corners, crossings, rtl, mutants, exceptions, clocks,
  constrained, sdc), frozen was not applicable, and rebuilt failed on release 1.5's views.

Commit 3a2063f: the finish's judges list every pin within 12% of its Liberty slew or capacitance limit, with the
functional constraints and again as mode shift holds the test controls, and the finish makes each buffer on
``scan_en``'s path to ``scan_en_reg_clk_root`` weaker than ``sg13g2_buf_4`` an ``sg13g2_buf_4``.

Stage figures
-------------

* Clock tree stage (``back/cts.log``, ``back/reports/cts_timing.txt``): 256 idle gates, 240 copies of them and 903
  leaf buffers below them; 3,462 copies of the other gates and 1,855 leaf buffers; 151 late idle gate cells fed
  through 55 feeds on 13 roots, 261 delay buffers below them, 3 tree buffers without loads removed; 84 early-leaf
  delay buffers. After the repair: setup +0.045 ns at slow, hold +0.060 ns at fast on placement parasitics, 458 hold
  delay cells (``back/reports/cts_cells.txt``).
* Global route after the tree (``back/grt.log``): 310 in the router's final layer table (Metal2 3, Metal3 2, Metal4
  31, Metal5 274; release 1.5: 334); the congestion report gives 271 on 214 edges, 265 of it over the macros (release
  1.5: 277, 211 and 272). After repair, the SRAM diodes and the antenna cells: setup +0.052 ns at slow and hold
  +0.048 ns at fast on the global route's estimate (``back/reports/grt_timing.txt``).
* Detailed route (``back/route.log``): 0 violations.
* First ECO (``back/reports/eco_branches.tsv``, ``eco_timing.txt``): the branch balance on the extracted parasitics
  takes 11 delay buffers out (target 3.148 ns at slow, set by branch ``south_3``); after its repair and routes setup
  +0.040 ns at slow against the register bus's shortened period, hold +0.053 ns at fast.
* Closing ECO (``back/reports/eco2.txt``): round 1 found 28 pins over a limit and 5 antenna nets, added 92 SRAM input
  buffers and 308 SRAM diodes and rerouted 594 nets with 0 violations after one antenna round; round 2 judged and
  found 3 pins over a limit (``eco2_limits_r2_before.txt``: slice 14's ``A_DIN[4]`` and ``A_DIN[7]`` at 0.68 and
  0.67 ns at slow against 0.5952 ns, and ``fanout28560/X`` at its 0.30 pF limit), no antenna net and no route
  violation, setup +0.066 ns at slow against the shortened period, hold +0.053 ns at fast; its two rounds were spent.
* Finish (``back/finish.log``, the third): its judge at slow listed 18 SRAM inputs within 12% of their slew limit
  (slice 14's ``A_DIN[4]`` at 0.6835 ns down to slice 1's ``A_DIN[25]`` at 0.5306 ns, and slice 15's ``A_BIST_EN`` at
  0.8901 ns against 1.0 ns) and 6 drivers within 12% of their capacitance limit (``fanout28560/X`` at 0.3046 pF in
  mode shift among them; ``back/reports/finish_found_*_limits.txt``). It put an ``sg13g2_buf_4`` at the driver of
  each of the 18 inputs (``insert_buffer`` appends the net index to the name given, so the log names each
  ``finish_sram_in_0``), took the next drive strength for the 6 drivers (two ``sg13g2_sdfrbpq_1`` to ``_2``, four
  buffers), made the three ``sg13g2_buf_1`` on ``scan_en``'s path ``sg13g2_buf_4``, added 82 SRAM input diodes, and
  delayed 26 early leaf cells (24 idle gates' leaf buffers at 2.806 to 3.003 ns and 2 leaf buffers of branch corner,
  against the latest register at 3.479 ns at slow): 53 cells added or changed, 164 nets rerouted with 0
  violations, no antenna round, 0 supply notches added. 2,480 driven SRAM inputs, none without a diode on its net;
  the nearest diode lies within 30 um of the pin for 2,429 of them and at 30 to 68.1 um for 51
  (``back/reports/finish_sram_diodes.txt``; release 1.5: 63, up to 72.1 um).
* Utilization after routing 53.64% (``scripts/check_floorplan.py`` on ``final/shorebird_xpt.odb``: cells 3,123,455
  um2 over 5,823,239 um2; release 1.5: 53.98%).

Layout
------

.. image:: release_1_6_layout.png
   :width: 600

The picture is the final GDS (``final/shorebird_xpt.gds``) drawn by ``scripts/layout_picture.py`` with the
platform's layer properties, Metal1 to Metal5 and the macros shown, the top metals hidden.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=11`` from 11:25 ran ``signoff run signoff/shorebird_xpt.toml
--record -j 11`` on ``final/shorebird_xpt.odb`` and ``.gds`` (``out/signoff/report.json``,
``runs/release_1_6_signoff_summary.txt``, ``runs/release_1_6_worst_paths.txt``) beside the own checks, then the
current density and the drop maps. Verdict **SIGNOFF FAIL**: 27 checks pass; slack is open on its listed item;
rebuilt failed on release 1.5's views, and goals failed on one item only, ``signoff/pending``'s row for clock power,
which the run found met ("nothing fails under the pending row shorebird_xpt:goals:clock_power_mw: remove the row");
frozen, levels, faults and record are not applicable, and the record wrote 16 figures to ``runs/signoff.csv``. The
row is removed, ``make views-commit`` copied the built views, and ``signoff run --only
rebuilt,bench,size,placement,power,goals`` then passed rebuilt 7 of 7 and goals 3 of 3 (clock network power
64.4608 mW in that run as well).

* goals: clock network power 64.461 mW at typical on the workload against the goal of at most 68 mW (release 1.5
  68.033 mW, release 1.4 68.009 mW, release 1.2 64.874 mW); the other three goals pass.
* slack: setup in func and bist +0.064 ns at slow (``g_slice[5].u_slice.g_input[0].u_packer.wr_req_reg`` to the
  ``GATE`` of input 1's head gate copy 1); hold +0.064 ns at fast. The listed shift item: ``scan_en`` to the register
  port's scan enables, -1.907 ns at slow (72 endpoints; release 1.5 -2.721 ns); met at typical (+0.383 ns; release
  1.5 -0.088 ns on 3 endpoints). The pin reaches ``u_reg.wdata_pin[2]_reg/SCE`` in 2.41 ns at slow, 1.62 ns of it
  ahead of ``scan_en_reg_clk_root``; the reference register arrives at 3.180 ns.
* clocks: port skew 0.150 ns (``clk``, func, slow; release 1.5 0.110 ns); clock skew 0.539 ns (release 1.5
  0.383 ns); electrical: no miss at any corner or mode, antenna diodes counted as capacitance.
* power 248.21 mW at typical on the workload (release 1.5 251.72 mW); IR drop 0.367% (4.41 mV) VDD and 0.358%
  (4.30 mV) VSS.
* routing, antenna, drc and lvs pass (0 router violations, 0 drc markers); gatesim 24 of 24; coverage 99.42% of
  lines, 98.62% of branches; mutants 27 of 30 and 20 of 20, the survivors 9, 22 and 27 as in release 1.5. The bench
  notes that its runs took 44 s in all, over the 40 s after which gatesim and mutants are slow.
* 143,900 placed standard cells (sign-off's ``placed_cells``; release 1.5 144,316), 16 macros; ``make doc-tables``
  counts 4,502 clock-tree cells, 3,709 clock gate copies, 500 hold cells and 4,672 antenna diodes (3,217 SRAM input
  diodes: 2,480 at global route, 347, 308 and 82 after the two ECO stages' edits and the finish's; 1,455 from
  ``repair_antennas``; ``doc/cell_sources.rst``).
* ``make clock-final`` (``back/reports/clock_final_*.txt``; excerpt at slow in
  ``runs/release_1_6_clock_final_slow.txt``): ``clk`` 2.914 / 3.180 / 3.479 ns at slow (min / mean / max, spread
  0.566 ns against 0.5 ns), 1.863 / 2.036 / 2.216 ns at typical, 1.267 / 1.391 / 1.528 ns at fast; ``reg_clk``
  0.510 to 0.581 ns at slow; SRAM advance on each macro's earliest input register at least 0.813 / 0.512 /
  0.339 ns at slow / typical / fast; slowest clock pin 0.134 ns at typical (limit 0.150 ns); one clock net over 8
  loads in the report's count, which holds antenna diodes (``clock_trunk_east_1_net`` 9).
* The spread: 37 registers lie more than 0.5 ns before the latest (3.479 ns, slice 13 input 0's packer registers
  behind head gate copies 2 and 6): 19 behind slice 4 input 0's number gate copy 3 (2.914 to 2.937 ns), 14 behind
  slice 9 input 0's number gate (2.963 to 2.971 ns) and 4 behind slice 4 input 1's start gate (2.970 ns), all idle
  gate cells fed from the branch drivers of ``north_0`` and ``north_2`` and delayed by one ``sg13g2_buf_2`` ahead of
  their leaf buffers in the finish (``scripts/clock_groups.tcl`` at slow on the final database with the views' slow
  SPEF). Without the idle gates' registers the arrivals span 3.022 to 3.479 ns (0.457 ns).
* Own checks: ``make final-check`` passes (utilization 53.64%); scan flush of all 16 chains passes and its broken copy
  fails; BIST with the kit's SRAM model passes on all 16 banks and its stuck cell in bank 5 fails as it must; the supply sources match the ten taps;
  ``make views-check`` passes (each corner's model within 0.22 ps of flat timing, 60 figures compared twice, 0 failed) and its moved arc fails; ``make metal-wide-space``: 0 markers of M2.e to M5.e and M2.f to M5.f;
  ``make antenna-gds``: 36 markers of Ant.b in 6 rules, all standing (ratio at most 220), none
  failing (``layout_checks/antenna/antenna.rst``; the run took about 55 minutes): 8 gate shapes at 200.3 to 201.1,
  from Metal2 or Metal4 up, inside four standard cells (``g_slice[13].u_slice.u_sched.addr[5]_reg``,
  ``g_slice[0].u_slice.u_sched.din[26]_reg``, ``g_slice[11].u_slice.u_bank.dout_q[46]_reg`` and ``fanout28215``, a repair
  buffer on slice 1's ``dout_q[1]``); no SRAM input over the limit. ``make em-check``: EM PASS, 2,036,236 strap and via segments within 70% of the limit at 1.25 times the
  workload's power, worst 55.1% (VSS Metal5 strap at 2,925.51, 2,480.57 um; segments on instance pins only not
  judged, worst 72.8%). ``make signoff`` ended with exit 2 for sign-off's verdict alone; no own check failed.

Open after this run
-------------------

* ``clk`` arrival spread 0.566 ns at slow against 0.5 ns (listed as ``clock_spread``): the finish delays an early
  leaf cell by one buffer only. Delay below a fed idle gate by as many buffers as its routed deficit asks, where the
  clock runs only while the gate is enabled, is the next step; it was not run.
* ``scan_en``'s setup in mode shift (listed, -1.907 ns at slow).
* Global-route overflow and the cells estimate, as listed in ``signoff/pending``.
* 51 driven SRAM inputs have their nearest diode 30 to 68.1 um from the pin (release 1.5: 63).
* Mutant 27 survives the sign-off bench, as in releases 1.4 and 1.5.
