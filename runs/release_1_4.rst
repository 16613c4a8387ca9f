Release 1.4: sure numbers without the count from before an unconfirmed 1, and the layout's timing regained
=========================================================================================================

Release 1.4 lays out the RTL of commit 66beeb2 with the flow of commit 888a20d. The outline, pins, taps, keep-out,
grid settings and LEF are those of releases 1.0 to 1.3. Every stage ran from synthesis in an empty build folder
(``build/`` a link to an empty folder under ``/var/cache``) on 2026-12-24 and 2026-12-25, at the thread counts that
the Makefile pins. Figures name the report that they come from; all paths are under ``build/`` of that checkout.
Release 1.3 is commit ad99ed8 (``runs/release_1_3.rst``).

The RTL change
--------------

The tracker marked the count from before an unconfirmed 1 as sure through ``match_two``: that count is the number
adopted two lines back plus 2, which equals ``two_next`` whenever that line adopted its received number. With a later
valid 2 the tracker then learned a wrong last line. Input: 300-word lines in frames of 8, lock at line 3, last line
not learned; the next frame's line 1 is clean (an unconfirmed 1), its line 2 reads 10 (LN0 bit 15 inverted) and its
line 4 reads a valid 2. Release 1.3's tracker learns 10 as the last line at line 4, and the third frame's line 1
adopts 9 and leaves black. ``rtl/sdi_tracker.sv`` now removes the count from before an unconfirmed 1
(``counted_next``) from every term of the sure rule, as the specification states.

.. list-table::
   :header-rows: 1

   * - test
     - checks
     - release 1.3's RTL (commit 6a62a14)
   * - tracker unit case ``LN case 10`` (``tests/unit/input/tb_tracker.sv``)
     - every ``line_confirm`` number from the lock line on, lock never lost, last line 8 at the end
     - ``FAIL LN case 10: ... source line 16 (number 1) confirmed as 9, expected 1``
   * - bench ``test=ln_lock``, input 5 (``tests/cases/ln_lock.txt``, ``model/make_cases.py``)
     - output 5 and STATUS_A of input 5 in the third frame's lines 1 and 2
     - ``BENCH FAIL (301 errors)``: output 5 black for reference line 19 (first word 10200h where FFFFFh is due),
       and STATUS_A read 80000009h where C0000001h is due
   * - unit mutant rows ``counted_next stuck at 0`` and ``counted_next dropped from the sure term``
       (``tests/unit/input/mutants.tsv``)
     - each killed by ``LN case 10``
     - not applicable

The tracker sweep of single faults (41,502 runs) loses no line on the mended RTL. The model
(``model/xpt_model.py``) mirrors the rule; the 9 locked cases and ``stop.txt`` regenerate unchanged.

The flow changes
----------------

Release 1.3 missed setup in modes func and bist (-0.140 ns, register bus), the ``clk`` spread (0.507 ns) and the clock
network power goal (72.15 mW), and its listed ``scan_en`` miss grew from 3.343 ns to 6.143 ns. The causes, read on
release 1.3's build, and the changes:

* ``scan_en`` to the register port's ``reg_clk`` scan enables ran through 12 buffers of the repair's tree over
  28,000 loads, 6.5 ns at slow. ``flow/place.tcl`` now gives those 72 loads a tree of their own from an
  ``sg13g2_buf_16`` beside the pin.
* The register bus left ``u_reg.bus_addr[0]`` through a chain of ``sg13g2_buf_1`` to ``sg13g2_buf_4`` cells with
  transitions up to 0.78 ns (4.8 ns of buffers). The flow's constraints (``flow/cts.tcl``) now time the paths from
  the bus registers against the period less 0.4 ns, so that each repair leaves them that margin.
* After routing, branches ``corner``, ``north_2`` and ``north_3`` came 0.2 to 0.3 ns after the others at slow
  (release 1.3's ``route.odb`` with its extraction: branch means 3.59, 3.49 and 3.47 ns against 3.22 to 3.33 ns), since
  the clock tree stage balances on placement parasitics; the finish then delayed 1,334 early leaf cells. The first
  ECO (``flow/eco.tcl``) now balances the branches again on the extracted parasitics, by removing or adding delay
  buffers ahead of the branch drivers. Tried on release 1.3's ``route.odb``, it removed 4 buffers and added 1, and the
  spread after that ECO's routes was 0.413 ns (3.150 to 3.563 ns) against 0.572 ns before.
* The closing ECO runs one round (``flow/eco2.tcl``, ``BACK_ECO2_ROUNDS``). In this release's first pass, OpenROAD
  stopped with signal 11 in the second round's incremental global route, in the session of the first round, after
  it had removed the wires of 39 nets. The second round's extraction of the first round's edits showed no pin over a limit, no antenna net
  and no route violation, so the stage now runs two rounds: the first edits and the second judges. The build was
  continued from the first ECO's database with that setting; ``eco2.odb`` (sha256 4adf91d27a958eeb) equals the
  first pass's first-round database.

Stages
------

Hashes are sha256, first 16 digits.

.. list-table::
   :header-rows: 1

   * - stage
     - log ended
     - database (sha256, first 16 digits)
   * - synthesis
     - 12-24 22:23
     - ``synth/shorebird_xpt.v`` 933fd102e14a6f3f
   * - floorplan, grid
     - 22:23, 22:28
     - ``pnr/floorplan.odb`` 7a342eef0bf29008, ``pnr/grid.odb`` ffa3400b53eab9c9
   * - placement
     - 22:38
     - ``pnr/place.odb`` c37c920b286e11be
   * - scan
     - 22:43
     - ``back/scan.odb`` a57d64b9ac267fa4
   * - clock tree
     - 22:53
     - ``back/cts.odb`` aa95616238c03a15
   * - global route with repair
     - 23:23
     - ``back/grt.odb`` 705a8d684c4e0770
   * - detailed route (12 threads)
     - 23:46
     - ``back/route.odb`` 3717898f1b37f654
   * - first ECO (12 threads)
     - 12-25 00:10
     - ``back/eco.odb`` c04d793b9a27de3e
   * - closing ECO (12 threads), after the stop described above
     - 02:23
     - ``back/eco2.odb`` 4adf91d27a958eeb
   * - finish (8 threads)
     - 02:28
     - ``final/shorebird_xpt.odb`` 2de4f14a8c7a9cfb, ``final/shorebird_xpt.gds`` 5b5c7a11b0fa4e86
   * - views
     - about 03:01
     - ``views/``: LEF 190b490e26b5b6cd (equal to releases 1.0 to 1.3), netlist, SPEF and Liberty of slow, typical
       and fast (one session a corner), SDC of func, shift and bist

Stage figures
-------------

* Synthesis (``synth/stat.txt``; sign-off's size): 101,440 standard cells and 16 macros, 27,372 flops.
* Placement (``pnr/reports/regions.rst``, ``pnr/reports/place.txt``): densest region 59.4% (limit 60%); setup +0.021 ns
  after repair. ``scan_en``'s register-port tree: 21 buffers in 2 levels below its root for 72 loads
  (``pnr/place.log``). The global route on the placement overflows 1,033 (Metal2 348, Metal4 449, Metal5 236), 250
  of it over the macros (``pnr/reports/congestion.txt``).
* Clock tree (``back/cts.log``, ``back/reports/cts_timing.txt``): 4,735 gate copies and 1,855 leaf buffers on ``clk``;
  394 hold delay cells; setup +0.108 ns at slow and hold +0.061 ns at fast on placement parasitics; 138,256
  instances.
* Global route after the tree (``back/grt.log``): 334 in the router's final layer table (Metal2 1, Metal3 1, Metal4
  62, Metal5 270); the congestion report gives 284 on 204 edges, 278 of it over the macros. After repair and the
  antenna cells, setup +0.076 ns at slow and hold +0.026 ns at fast on the global route's estimate.
* Detailed route (``back/route.log``): 0 violations.
* First ECO (``back/eco.log``, ``back/reports/eco_branches.tsv``, ``back/reports/eco_timing.txt``): on the extraction of
  ``route.odb`` the branch means at slow were 3.260 to 3.557 ns; the target 3.284 ns (branch ``north_1``) took 14
  delay buffers out of 12 branches, per buffer 0.136 ns. Setup after its routes -0.259 ns at slow and hold
  +0.041 ns at fast on its own extraction, with the register bus timed 0.4 ns short of the period.
* Closing ECO (``back/reports/eco2.txt``, ``eco2_timing.txt``): round 1 found 26 pins over a limit and 3 antenna nets,
  added 162 SRAM input buffers, repaired and rerouted 293 nets with 0 violations; round 2 judged: no pin over a
  limit, no antenna net, no route violation, setup -0.180 ns at slow on the register bus against its shortened
  period (+0.220 ns against the period), hold +0.053 ns at fast.
* Finish (``back/finish.log``): no early leaf cell to delay; 30 supply notches filled on Metal5.
* Utilization after routing 53.64% (``make final-check``): within the specification's 52% to 54%. Outline, keep-out
  (blocked and empty), macros, pins, taps and signal layers pass.

Layout and clock
----------------

.. image:: release_1_4_layout.png
   :width: 600

The picture is the final GDS (``final/shorebird_xpt.gds``) drawn by ``scripts/layout_picture.py`` with the
platform's layer properties, Metal1 to Metal5 and the macros shown, the top metals hidden.

* ``make clock-final`` (one session a corner, the views' SPEF; ``build/back/reports/clock_final_*.txt``; excerpt at
  slow in ``runs/release_1_4_clock_final_slow.txt``): ``clk`` 3.134 / 3.320 / 3.541 ns at slow (min / mean / max,
  spread 0.407 ns), 1.993 / 2.130 / 2.299 ns at typical, 1.355 / 1.454 / 1.581 ns at fast; ``reg_clk`` 0.507 to
  0.580 ns at slow; port registers 0.143 ns below and 0.099 ns above the mean at slow; SRAM advance on each macro's
  earliest input register at least 0.797 / 0.518 / 0.351 ns at slow / typical / fast; slowest clock pin 0.133 ns at
  typical (limit 0.150 ns); 8,817 clock nets, two with more than 8 loads in the report's count
  (``clock_trunk_east_1_net`` 9, ``clock_trunk_east_2_net`` 10, whose counts hold antenna diodes; sign-off's
  electrical check passes).
* Cells: 140,797 placed standard cells after routing (sign-off's ``placed_cells``), 16 macros; 422
  ``sg13g2_dlygate4sd3_1`` from the repairs.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=12`` from 03:04 ran ``signoff run signoff/shorebird_xpt.toml
--record -j 12`` on ``final/shorebird_xpt.odb`` and ``.gds`` (``out/signoff/report.json``,
``runs/release_1_4_signoff_summary.txt``, ``runs/release_1_4_worst_paths.txt``) beside the own checks, then the
current density and the drop maps. Verdict **SIGNOFF FAIL**: 27 checks pass; slack and rebuilt fail, goals is open;
frozen, levels, faults and record are not applicable, and the record wrote 16 figures to ``runs/signoff.csv``.

* slack: setup in func and bist +0.000511 ns at slow (``u_ref.ref_line_num[10]_reg`` to slice 15 input 0's
  ``fetch_row[10]_reg``); the register bus's worst path is no longer the worst; hold +0.053 ns at fast. Slack fails
  on two pending rows that no longer match a miss (func and bist setup; removed from ``signoff/pending`` after this
  run) and on the listed shift item: ``scan_en`` to the register port's scan enables, -2.721 ns at slow (72
  endpoints) and -0.090 ns at typical (3), against -6.143 ns and -2.027 ns in release 1.3 and the -3.343 ns listed
  since release 1.2. The pin reaches these scan enables in 3.07 ns at slow, 2.03 ns of it in five buffers of the
  repair's tree ahead of their own tree's root (``out/signoff/timing/shift/slow_1p08V_125C/setup.rpt``).
* goals: clock network power 68.009 mW against the own goal of at most 68 mW (release 1.3 72.153 mW).
* clocks: port skew 0.137 ns (``clk``, func, slow); clock skew 0.387 ns; electrical: no miss.
* power 251.67 mW at typical on the workload; IR drop 0.335% (4.02 mV) VDD and 0.356% (4.27 mV) VSS.
* routing, antenna, drc and lvs pass (0 router violations); gatesim 24 of 24; coverage 99.42% of lines, 98.62% of
  branches; mutants 27 of 30 and 20 of 20. The survivors are mutant 9 (``bank_sched.sv``), 22 (``match_previous``
  stuck at 1 in the unconfirmed-1 term) and 27 (``previous_next[7]`` stuck at 0 in ``counted_next``'s compare:
  no case holds a count from before an unconfirmed 1 of 128 or more). The bench notes that its runs took 42 s in
  all, over the 40 s after which gatesim and mutants are slow.
* rebuilt failed on the views of release 1.3; ``make views-commit`` then copied the built ones, and ``signoff run
  --only rebuilt`` passed 7 of 7.
* Own checks: ``make final-check`` passes (utilization 53.64%); ``make clock-final`` as above; scan flush of all 16
  chains passes and its broken copy fails; BIST with the kit's SRAM model passes on all 16 banks and its stuck cell in
  bank 5 fails as it must; the supply sources match the ten taps; ``make views-check`` passes and its moved arc fails.
  ``make em-check``: EM PASS, 2,039,863 strap and via segments within 70% of the limit at 1.25 times the workload's
  power, worst 56.0% (segments on instance pins only not judged, worst 74.0%). make ended with exit 2 for
  sign-off's verdict.

Open after this run
-------------------

* Clock network power 68.009 mW against the own goal of 68 mW, one attempt in this release.
* ``scan_en``'s setup in mode shift (listed): the next step is a root on a net of its own, ahead of the placement's
  second repair.
* Global-route overflow, cells estimate and grid notches, as listed in ``signoff/pending``.
* Mutant 27 survives the sign-off bench; no unit case has a count from before an unconfirmed 1 of 128 or more.
