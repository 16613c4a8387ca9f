Release 1.2: read side, tracker and shift-mode repairs
=====================================================

Release 1.2 lays out the RTL and constraints of commit b692cbf, which repair three faults of release 1.1 (commit
9136e2c, ``runs/release_1_1.rst``). The flow is release 1.1's: the same outline, pins, taps, keep-out, grid settings,
clock structure and stage scripts, run from synthesis. ``make views`` ran on 2026-12-24 in a checkout whose stage
inputs equal b692cbf's (make's content stamps), with ``build/`` a link to an empty folder under ``/var/cache``, at
the thread counts that the Makefile pins.
Figures name the report that they come from; all paths are under ``build/`` of that checkout.

The three faults
----------------

* An input that stops in mid-line. The read side fetched the rest of the line from rows that the input never wrote;
  they held the previous lap, and their words left on the output: words of 768 words earlier, with an EAV at word
  768 of an 864-word line. STATUS_A read A000_0004h, and the read side's ``no_stale_row`` assertion failed on this
  legal input. A row of another lap now leaves as ``BLACK_WORD`` (a flag beside the row register) and sets STATUS_A
  bit 29. The assertion fires only when the input's word strobe has not paused while the input held a record
  (``rtl/read_side.sv``).
* The line-number flywheel around lock. Before the last line was learned, an errored LN word that read 1 taught a
  wrong last line (case A: lines 5, 6 and the next line 1 black); a missing EAV on the first line 1 after lock also
  cost line 2 (case B); and a format change kept the old last line (case C: line 9 and line 1 of the new format
  black). The tracker now learns the last line from a 1 that the prediction or the previous number confirms, or from
  a 2 after a received 1; after an unconfirmed 1 the count from before it goes on; before learning, a valid number
  after a line without one is adopted; leaving lock forgets the last line (``rtl/sdi_tracker.sv``).
* ``scan_en``'s budget was never timed: every mode held it with case analysis. ``constraints/shift.sdc`` now holds
  ``test_mode`` alone, so mode shift times ``scan_en`` as an input (0 to 4.2 ns) at 25 MHz, setup at slow and hold
  at fast. The flow's constraints (``flow/cts.tcl``) keep the hold checks of ``scan_en``'s paths, so the flow
  repairs them, and remove their setup checks, which mode shift makes at 40 ns.

Tests
-----

Each test below fails on the RTL of release 1.1 and passes on that of b692cbf.

.. list-table::
   :header-rows: 1

   * - test
     - checks
     - release 1.1's RTL
   * - read-side unit runs ``+stop_line0``/``+stop_word0`` (four places, read-ahead depths 3 to 5,
       ``tests/unit/read/run.sh``)
     - from the first unwritten row to the end of the line every word is ``BLACK_WORD`` (1,202, 1,802, 2,194 and
       1 words); stale reads 1; no assertion fires
     - ``no_stale_row`` fails; the output carries ``026ca``, the word of 768 words earlier
   * - read-side unit run ``+drop_at=20000`` (a lost write from an input that keeps sending)
     - ``no_stale_row`` fires; with the error limit raised, the row's words leave as ``BLACK_WORD``
     - the assertion fires; the row's words are the previous lap's
   * - bench ``test=stop`` (``tests/cases/stop.txt``)
     - input 0, 300 words ahead, stops after word 399 of a line: output 0 exact to word 398, black from word 399;
       STATUS_A bit 29 reads 0 before the stop and 1 after it
     - ``BENCH FAIL`` (465 errors)
   * - tracker unit cases A, B and C (``tests/unit/input/tb_tracker.sv``)
     - every ``line_confirm`` number named in the cases; the prediction after the errored 1
     - 5 failures: case A line 6 adopts 2 and the next line 1 adopts 9; case B line 2 adopts 10; case C line 9
       adopts 1 and line 1 adopts 13
   * - tracker unit mutants (``tests/unit/input/mutants.tsv``)
     - four new mutants of the repaired rules, each killed by its case; 34 of 34 killed
     - not applicable
   * - bench ``test=ln_lock`` (``tests/cases/ln_lock.txt``)
     - case A on all 16 outputs: lines 6 to 8 and the next line 1 shown
     - ``BENCH FAIL`` (3,840 errors: lines 6 and 9 black on 16 outputs)

The two bench cases join the sign-off bench (``design.json``), which runs 11 cases. The 9 locked cases regenerate
byte-identical from ``model/make_cases.py`` with the repaired model.

A simulated sweep of single faults, not committed, ran the tracker alone on 64-word lines in frames of 3, 8 and 12
lines: for every first line, each of the 40 LN0 and LN1 bit flips, a missing EAV, a missing TRS and an errored XYZ at
every line, up to about line 3 of the frame after the first. A model of the rules in the specification gave the
RTL's numbers in all 26,812 runs. Once the last line is learned, no single fault loses a line but its own. Before it,
78, 134 and 166 runs (frames of 3, 8, 12) lose a line after the faulted one, against 188, 507 and 767 with release
1.1's RTL; 36, 44 and 36 of them are new with the repair. The specification lists their kinds (Tracker, line
number).

Sign-off's function checks on b692cbf (``signoff run --only lock,design,bench,coverage,mutants``): bench 15 of 15
items with 11 runs; coverage 99.40% of lines and 98.61% of branches (98.33% before the two new cases joined the
bench, which then left the ``BLACK_WORD`` arm of the row register unreached); mutants 28 of 30 and 18 of 20. The survivors are mutants 9 and 111 of ``bank_sched.sv`` and 110 of ``read_side.sv``, as in release
1.1, and 23, ``match_previous`` stuck at 1 in the unconfirmed-1 term of ``sdi_tracker.sv``: it changes the tracker
only when a received 1 follows a line whose valid number differed from its prediction without continuing the
previous one, and then only the line on which the last line is learned, which no case with one fault shows.

Stages
------

Hashes are sha256, first 16 digits, of the files of this build. Every stage ran from an empty ``build/``.

.. list-table::
   :header-rows: 1

   * - stage
     - ended (2026-12-24)
     - database (sha256, first 16 digits)
   * - synthesis
     - 03:49
     - ``synth/shorebird_xpt.v`` 355189206f2aa1fe
   * - floorplan, grid
     - 03:49, 03:51
     - ``pnr/floorplan.odb`` 42d3c1282e8bce84, ``pnr/grid.odb`` 671a28987741d194
   * - placement
     - 03:58
     - ``pnr/place.odb`` 48946c5d43997b45
   * - scan
     - 04:03
     - ``back/scan.odb`` a23be891b26f8b0b
   * - clock tree
     - 04:12
     - ``back/cts.odb`` 0cb2da2b7167f433
   * - global route with repair
     - 04:42
     - ``back/grt.odb`` 06cfc3825e64f1fd
   * - detailed route (12 threads)
     - 05:07
     - ``back/route.odb`` e446ea84a95afecb
   * - first ECO (12 threads)
     - 05:30
     - ``back/eco.odb`` bc2878fa90eab1da
   * - closing ECO (12 threads)
     - 06:13 (database written 06:05)
     - ``back/eco2.odb`` 981600696fa87ff3
   * - finish (8 threads)
     - 06:26
     - ``final/shorebird_xpt.odb`` 9cb6a501fa604398, ``final/shorebird_xpt.gds`` e1d9317b0b2dedff
   * - views
     - 06:48
     - ``views/``: LEF (190b490e26b5b6cd, equal to releases 1.0 and 1.1), netlist, SPEF and Liberty of slow,
       typical and fast (one session a corner), SDC of func, shift and bist

An earlier start at 03:35 was stopped during placement, when the read side's row flag replaced a 60-bit
``BLACK_WORD`` multiplexer ahead of the row register; only the second start's stages are recorded.

Stage figures
-------------

* Synthesis (``synth/stat.txt``): 92,485 standard cells and 16 macros, 25,836 flops (release 1.1: 92,649 and
  25,772).
* Placement (``pnr/reports/regions.rst``): densest region north channel 2 at 57.9% (limit 60%); setup met after
  repair (``pnr/reports/place_wns.txt``). The global route on the placement overflows 365 (Metal2 87, Metal4 95,
  Metal5 183): 190 units over the macros and 172 in one column across the keep-out (``scripts/congestion_map.py``
  on ``pnr/reports/congestion.rpt``). No cell stands in the keep-out (a query of ``pnr/place.odb``).
* Clock tree (``back/cts.log``): 4,473 gate copies and 1,713 leaf buffers on ``clk``, 5 gate copies and 5 leaf
  buffers on ``reg_clk``, 14 tree roots, 34 early leaf cells delayed, 16 macros tapped off the tree; after repair 383
  hold delay cells, setup +0.098 ns at slow and hold +0.058 ns at fast on placement parasitics; 127,376 instances.
* Global route after the tree (``back/grt.log``): the router's final layer table gives a total overflow of 184
  (Metal4 18, Metal5 165; release 1.1: 242). The congestion report lists 222 edges with an overflow of 255: 167 over
  the macros and 86 in the same column across the keep-out (release 1.1: 221, 218 over the macros). Before repair
  setup -0.753 ns at slow; after repair +0.034 ns; after the antenna cells -0.014 ns at slow and +0.035 ns of hold
  at fast on the global route's estimate.
* Detailed route (``back/route.log``): 0 violations; 107 nets over the antenna rule, left to the first ECO.
* First ECO (``back/eco.log``): before any edit setup +0.317 ns at slow and hold +0.043 ns at fast on extracted
  parasitics; its electrical repair took setup to -1.388 ns and its setup repair back to +0.090 ns; 245 nets
  rerouted; after its routes setup -0.231 ns at slow and hold +0.052 ns at fast.
* Closing ECO (``back/eco2.log``), judged each round on its own extraction: round 1 setup -0.231 ns, hold +0.052 ns,
  49 pins over a limit, 5 antenna nets, no early port flop; 181 SRAM input buffers, no port clock buffer, repair; 282
  nets rerouted, 0 violations, two antenna rounds with 0 violations. Round 2: setup +0.025 ns at slow, hold +0.206 /
  +0.052 ns at slow / fast, no pin over a limit, no antenna net, 0 route violations: clean.
* Finish (``back/finish.log``): the slow-corner judge found three leaf cells more than 0.47 ns before the latest
  ``clk`` register (3.478 ns): bank 14's read-data gate and its copy (2.988 and 2.985 ns) and a head gate copy of
  slice 15 input 0's packer (3.003 ns); each got one buffer ahead of its clock input (``finish_late_0`` to
  ``finish_late_2``). It filled 30 supply notches on Metal5.
* Utilization after routing 50.33% (``scripts/check_floorplan.py`` on the final database; release 1.1 50.25%);
  outline, keep-out (blocked and empty), macros, pins, taps and signal layers pass.

Mode shift and ``scan_en``
--------------------------

The first ``signoff run --record`` on this layout (started 06:48, with ``constraints/shift.sdc`` as at b692cbf) failed two
checks that no earlier release could meet or miss, since no mode timed ``scan_en`` before:

* crossings, mode shift: with ``scan_en`` free, ``rst_n`` reaches every reset through the test-mode bypass of the
  reset synchronizers (10,447 crossings). ``signoff/shorebird_xpt.toml`` lists it for mode shift with scheme
  ``other`` and its reason (the pin drives the resets only in shift, and stays high while the chains shift);
  ``signoff run --only crossings`` then passed 11 of 11.
* slack, mode shift: setup -3.343 ns at slow (70 of 90,225 endpoints) and -0.482 ns at typical (37), all of them
  scan enables of the register port's ``reg_clk`` registers and clock gates. OpenSTA on the views' netlist and slow
  SPEF gives the path: the budget counts from the mean ``clk`` arrival (3.245 ns) plus 4.2 ns, so it starts at
  7.445 ns; the port's buffer tree (``fanout23178`` to ``fanout21829``, nine buffers) takes 3.818 ns; the
  launch crosses to ``reg_clk`` under the 8.333 ns crossing bound of ``common.sdc`` (clock latency not counted), less
  the pin's 0.413 ns setup. The tree has 0.475 ns where it takes 3.818 ns.

Three constraint changes were tried on the same layout; none stands, and ``shift.sdc`` is b692cbf's again:

* a budget against ``reg_clk`` as well, with false paths on the two launches across the clocks (commit fe2dac4):
  timing met, but ``signoff --early`` failed constrained, which wants every path between the clocks bounded by a
  maximum delay;
* the same with a 40 ns bound, one shift period, on those launches (commit a9f9ba8): ``signoff --early`` failed sdc,
  since the locked limits cap maximum delays at 8.333 ns;
* the budget against ``reg_clk`` with no exception on the launches (commit d9043d8): the launch counted from
  ``reg_clk`` then fell under the 8.333 ns bound at every ``clk`` register, -4.790 ns at slow on 27,562 endpoints.

The miss stands in ``signoff/pending`` (slack, setup in mode shift). A repair needs a path from the pin to the
register port's scan enables of under 0.475 ns at slow, or a limit that bounds a test control's crossing in shift by
the shift period. No back-end stage reads ``shift.sdc``: the flow's constraints come from ``func.sdc`` and
``common.sdc`` (``flow/cts.tcl``). After each change of ``shift.sdc`` the stamps of scan to views were therefore
rewritten by hand with its new checksum, the databases kept, and only the resolved SDC views built again; every
other stamp was checked equal to its inputs' checksums.

Layout and clock
----------------

.. image:: release_1_2_layout.png
   :width: 600

The picture is the final GDS (``final/shorebird_xpt.gds`` e1d9317b0b2dedff) drawn by ``scripts/layout_picture.py``
with the platform's layer properties, Metal1 to Metal5 and the macros shown, the top metals hidden.

* ``make clock-final`` (one session a corner, the views' SPEF; ``build/back/reports/clock_final_*.txt``; excerpt at
  slow in ``runs/release_1_2_clock_final_slow.txt``): ``clk`` 3.014 / 3.246 / 3.478 ns at slow (min / mean / max,
  spread 0.464 ns), 1.938 / 2.085 / 2.238 ns at typical, 1.320 / 1.421 / 1.533 ns at fast; ``reg_clk`` 0.488 to
  0.581 ns at slow; port registers 0.232 ns below and 0.139 ns above the mean at slow; SRAM advance on each macro's
  earliest input register at least 0.979 / 0.618 / 0.407 ns at slow / typical / fast; 8,328 clock nets, none over 8
  loads; slowest clock pin 0.137 ns at typical (limit 0.150 ns).
* Cells (a query of ``final/shorebird_xpt.odb``): 129,846 standard cells, fill aside (release 1.1 130,736), 16
  macros, 267,947 fill cells; 675 clock gates and 4,478 copies; 416 ``sg13g2_dlygate4sd3_1``. No delay cell drives a
  macro input pin (1,791 ``sg13g2_buf_4``, 510 ``sg13g2_buf_1``, 81 ``sg13g2_buf_8``, 10 ``sg13g2_buf_2``, 88 flops
  and 2,064 tie cells).
* The register port's registers and clock gates (``u_reg``, 147 cells) lie from x 2,888.64 to 3,484.32 um and y
  1,005.48 to 1,462.86 um; the ``scan_en`` pin is at x 3,505.40 um, y 927.26 um.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10`` from 08:05 to 08:40 ran ``signoff run
signoff/shorebird_xpt.toml --record -j 10`` on ``final/shorebird_xpt.odb`` and ``.gds`` (``out/signoff/report.json``,
``runs/release_1_2_signoff_summary.txt``, ``runs/release_1_2_worst_paths.txt``) beside the own checks, then the
current density and the drop maps. Verdict **SIGNOFF OPEN**: 29 checks pass; slack is open on its listed item
(setup in mode shift, ``signoff/pending``); frozen, levels, faults and record are not applicable, and the record
wrote 16 figures to ``runs/signoff.csv``. ``signoff run --release`` was not run, since its bars admit nothing open.
make ended with exit 2: ``make final-check`` fails on utilization (50.33%, listed); every other own check passes.

* slack: func and bist setup +0.025 ns at slow (``u_reg.bus_addr[3]_reg`` to a tracker's ``bus_rdata[31]``), hold
  +0.055 ns at fast; shift hold +0.055 ns at fast, setup -3.343 ns at slow (70 of 90,225 endpoints) and -0.482 ns at
  typical (37), all of them ``scan_en`` to the register port's scan enables, +1.167 ns at fast.
* clocks: port skew 0.221 ns (``clk``, slow; release 1.1 0.231 ns), 0.049 ns (``reg_clk``); electrical: no miss.
* power 243.16 mW at typical on the workload (release 1.1 243.34 mW), clock network 64.87 mW (goal at most 68 mW;
  release 1.1 65.08 mW); IR drop 0.337% (4.04 mV) VDD and 0.386% (4.64 mV) VSS.
* routing, antenna, drc and lvs pass (0 router violations; LVS compared 397,809 instances, 130,024 nets, 1,127
  ports); rebuilt 7 of 7; gatesim 22 of 22; coverage 99.40% of lines, 98.61% of branches; mutants 28 of 30 and 18
  of 20.
* Own checks: ``make clock-final`` as above; scan flush of all 16 chains passes and its broken copy fails; BIST with
  the kit's SRAM model passes on all 16 banks and its stuck cell in bank 5 fails as it must; the supply sources
  match the ten taps; ``make views-check`` passes (LEF 6 of 6, SDC 3 of 3, Liberty 60 figures a corner within 1 ps)
  and its moved arc fails; ``make em-check``: EM PASS, 1,956,681 strap and via segments within 70% of the limit at
  1.25 times the workload's power, worst 54.8% (segments on instance pins only not judged, worst 72.4%).
