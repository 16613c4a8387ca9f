Release 1.3: rows written since a BIST run, and line numbers from sure numbers
=============================================================================

Release 1.3 lays out the RTL of commit 6a0bffc, which repairs two faults of release 1.2 (commit a1a0893,
``runs/release_1_2.rst``). The flow, constraints, outline, pins, taps, keep-out and grid settings are release 1.2's,
run from synthesis. ``make views`` ran on 2026-12-24 in a checkout whose stage inputs equal 6a0bffc's (make's
content stamps), with ``build/`` a link to an empty folder under ``/var/cache``, at the thread counts that the
Makefile pins. Figures name the report that they come from; all paths are under ``build/`` of that checkout.

The two faults
--------------

* A stopped input after a BIST run. Release 1.2's read side took a landing row as written in this lap when its bits
  63:60 equalled the expected lap. A BIST run leaves the checkerboard background of its last March element in every
  row, with bits 63:60 at 1010 on even rows and 0101 on odd ones, so in laps 10 and 5 the unwritten rows of an input
  that stopped in mid-line passed the check: their words left as AAAAAh or 55555h in place of ``BLACK_WORD``. After
  reset the macros keep what they held, and the same check could not tell those rows either. The packer now tells
  the read side which rows it has written since reset or since ``hold`` fell (``written_from``, ``written_rows`` in
  ``rtl/row_packer.sv``), and the read side takes a row as written in this lap only when it lies among them and
  carries the expected lap (``rtl/read_side.sv``).
* One LN error before the last line is learned. Release 1.2 learned the last line from numbers that nothing
  confirmed: a number adopted while unlocked at the first EAV, or a prediction taken against a differing valid
  number. Its second rule took a received number only when it continued the previous line's received number, so
  after a line with a valid wrong number the next clean line took the prediction. One errored LN word then lost
  clean lines in lock: line 2 after an errored first line 1 in lock, line 3 after an errored line 2 that followed
  an unconfirmed 1, and after an errored first EAV two or more lines in lock. The tracker now marks each adopted
  number sure when two sources agree on it, learns the last line only from a sure 2 whose line before the previous
  one is sure, takes a number that is two more than the received number of the line before the previous one or a
  2 after a line whose number differed, and adopts any valid 1 or 2 before the last line is learned
  (``rtl/sdi_tracker.sv``).

Tests
-----

Each test below fails on the RTL of release 1.2 (commit fd1761d) and passes on that of commit 6a0bffc.

.. list-table::
   :header-rows: 1

   * - test
     - checks
     - release 1.2's RTL
   * - tracker unit cases ``LN case 1`` to ``LN case 6`` (``tests/unit/input/tb_tracker.sv``)
     - every ``line_confirm`` number of frames of 8 (and of 3, case 5) with one LN0 bit flipped: on the first line
       1 in lock (case 1), on a line 2 after an unconfirmed 1 (case 2), on the first EAV (cases 3 and 4), on the
       lock line of frames of 3 (case 5), on a line 1 that then reads its prediction (case 6)
     - case 1: line 2 confirmed as 10; case 2: line 3 as 11; case 3: line 5 as 1 and the next line 1 as 9; case 4:
       the next line 1 as 9; case 5: the next line 1 as 4; case 6: line 2 as 10
   * - tracker sweep of single faults (``tests/unit/input/tb_tracker_sweep.sv``, run by
       ``tests/unit/input/run.sh``)
     - 64-word lines in frames of 3, 4, 8 and 12; every first line, started at its EAV and in mid-line; each of the
       40 LN0/LN1 bit flips, a missing EAV, a missing TRS, a missing prefix and an errored XYZ on each line up to
       line 3 of the frame after the first whole frame in lock: 41,502 runs, judged against the rule (every line in
       lock carries its number but the faulted one, lock never lost), 0 runs lose a line
     - 952 runs lose 1,110 lines (frames of 3: 160 runs, 4: 184, 8: 272, 12: 336)
   * - read-side unit runs ``+bist=1`` (laps 5 and 10, read-ahead depths 3 to 5, leads 0 to 700 words) and
       ``+reset_lap`` (first ring lap), ``tests/unit/read/run.sh``
     - 7 runs: ``BLACK_WORD`` from the first row not completed to the end of the line (1,492 to 2,002 words), stale
       set, no assertion; at least one unwritten row whose lap field equals the expected lap is read
     - with ``+written_all=1`` (every row counted as written, release 1.2's rule) each run fails with ``55555``,
       ``aaaaa`` or ``3c3c3`` words (198, 123, 48, 156, 6, 270 and 168 errors); release 1.2's ``read_side.sv``
       with a copy of the bench gives the same counts
   * - packer unit checks ``written reset``, ``written hold``, ``written hold end``, ``written grant``, ``written
       saturation``, ``written stop`` (``tests/unit/input/tb_packer.sv``)
     - ``written_from`` and ``written_rows`` every cycle against a model of the rule
     - not applicable (the ports are new); 7 packer mutants in ``tests/unit/input/mutants.tsv``, each killed
   * - bench ``test=bist_stop`` (``tests/cases/bist_stop.txt``)
     - two BIST runs under traffic, each followed by an input that stops in mid-line in the second line after the
       run: input 2 in lap 10 (row 104 on), input 0 in lap 21, lap field 5 (row 70 on); black to the end of the line;
       STATUS_A stale 0 before and 1 after
     - ``BENCH FAIL`` (249 errors: 129 words of AAAAAh on output 2, 120 words of 55555h on output 0)
   * - bench ``test=ln_lock`` (``tests/cases/ln_lock.txt``)
     - 300-word lines in frames of 8 with one LN0 bit flipped around lock in five scenarios (first line 1 in lock
       reads 5; line 2 after an unconfirmed 1 reads 10; first EAV line 7 reads 3; first EAV line 8 reads 12; line 5
       reads 1): only the faulted line is black; STATUS_A of inputs 16 to 31 read around the faults
     - ``BENCH FAIL`` (4,814 errors)

The unit mutants of ``tests/unit/input/mutants.tsv`` (``bash tests/unit/input/run.sh mutants``) ran with the tracker
rows of the repaired rules, 41 of 42 killed before the packer rows were corrected and added; the 7 packer rows and the
corrected row ``hold drops rows`` were each run and killed on their own, and the row ``previous_counted inverted``
(sign-off's mutant 109) is killed by ``LN case 8``. The sign-off bench runs 12 cases, signoff's maximum: ``ln_lock``
holds the four new one-fault scenarios beside its earlier line-5 case. The 9 locked cases and ``stop.txt``
regenerate byte-identical from ``model/make_cases.py``. The model (``model/xpt_model.py``) runs the tracker's rules of
adoption from reset, at each valid EAV while unlocked and at each line start in lock. A comparison of the model with
the tracker RTL alone, not committed, gave the same numbers in 15,680 single-fault runs and 4,392 runs of two faults
on consecutive lines.

Sign-off's function checks on 6a0bffc (``signoff run --only lock,design,bench,coverage,mutants``, and the clean-clone
``.ci/run`` of commit 28b1e38, 1,171 s): bench 16 of 16 items with 12 runs; coverage 99.42% of lines and 98.62% of
branches; mutants 28 of 30 and 19 of 20 (93.3% and 95%). The survivors are mutant 9 of ``bank_sched.sv`` (as in
earlier releases), 22, ``match_previous`` stuck at 1 in the unconfirmed-1 term of ``sdi_tracker.sv`` (23 in release
1.2), and 109, ``previous_counted`` inverted, which changes only the line on which the last line is learned and no
output with one fault.

Stages
------

Hashes are sha256, first 16 digits, of the files of this build. Every stage ran from an empty ``build/``.

.. list-table::
   :header-rows: 1

   * - stage
     - ended (2026-12-24)
     - database (sha256, first 16 digits)
   * - synthesis
     - 15:46
     - ``synth/shorebird_xpt.v`` 7a42da6ae5838168
   * - floorplan, grid
     - 15:46, 15:48
     - ``pnr/floorplan.odb`` 2348e31d0f9d8e6c, ``pnr/grid.odb`` ffc49e25bbf41e3c
   * - placement
     - 15:56
     - ``pnr/place.odb`` 238dac9b608f2679
   * - scan
     - 16:02
     - ``back/scan.odb`` d5a5f8a8e9c452ee
   * - clock tree
     - 16:12
     - ``back/cts.odb`` db8c30493288cff6
   * - global route with repair
     - 16:45
     - ``back/grt.odb`` d261965febeb4c58
   * - detailed route (12 threads)
     - 17:07
     - ``back/route.odb`` fb82467e4e34b80c
   * - first ECO (12 threads)
     - 17:34
     - ``back/eco.odb`` 1e2719898c9f6e22
   * - closing ECO (12 threads)
     - 18:40
     - ``back/eco2.odb`` 904afa200fa26292
   * - finish (8 threads)
     - 19:04
     - ``final/shorebird_xpt.odb`` 0962e8c2f32e6124, ``final/shorebird_xpt.gds`` 3bfbc87cbdc1d718
   * - views
     - 19:30
     - ``views/``: LEF (190b490e26b5b6cd, equal to releases 1.0 to 1.2), netlist, SPEF and Liberty of slow,
       typical and fast (one session a corner), SDC of func, shift and bist

An earlier start at 15:39 was stopped during synthesis, when the tracker's rules took a received 2 before the last
line is learned and counted no first line after reset as differing; only the second start's stages are recorded.

Stage figures
-------------

* Synthesis (``synth/stat.txt``, ``make cell-count``): 101,724 standard cells and 16 macros, 27,372 flops (release
  1.2: 92,485 and 25,836). Trackers and packers 39,651 cells (release 1.2 34,505), read sides 46,326 (42,233).
* Placement (``pnr/reports/regions.rst``): densest region north channel 2 at 58.8% (limit 60%); setup met after
  repair (+0.066 ns, ``pnr/reports/place_wns.txt``). The global route on the placement overflows 1,077 (Metal2 174,
  Metal4 702, Metal5 201): 207 units over the macros, 860 elsewhere (``pnr/reports/congestion.txt``).
* Clock tree (``back/cts.log``): 4,775 gate copies and 1,839 leaf buffers on ``clk``, 7 gate copies and 5 leaf
  buffers on ``reg_clk``; after repair 355 hold delay cells, setup +0.100 ns at slow and hold +0.059 ns at fast on
  placement parasitics; 138,584 instances.
* Global route after the tree (``back/grt.log``): the router's final layer table gives a total overflow of 268
  (Metal4 23, Metal5 243; release 1.2: 184). The congestion report lists 182 edges with an overflow of 242, 238 of
  them over the macros; the column across the keep-out of release 1.2 is gone. Before repair setup -0.765 ns at
  slow; after the antenna cells -0.002 ns at slow and +0.017 ns of hold at fast on the global route's estimate.
* Detailed route (``back/route.log``): 0 violations; 110 nets over the antenna rule, left to the first ECO.
* First ECO (``back/eco.log``): before any edit setup +0.159 ns at slow and hold -0.022 ns at fast on extracted
  parasitics; its electrical repair took setup to -2.521 ns and its setup repair back to +0.064 ns; 386 nets
  rerouted; after its routes setup -0.220 ns at slow and hold +0.061 ns at fast.
* Closing ECO (``back/eco2.log``), judged each round on its own extraction: round 1 setup -0.220 ns, 29 pins over a
  limit, 9 antenna nets; 157 SRAM input buffers, repair, 303 nets rerouted. Round 2 setup -0.265 ns, no pin over a
  limit; 11 SRAM input buffers, 32 nets rerouted. Round 3 setup -0.135 ns at slow, hold +0.061 ns at fast, no pin
  over a limit, no antenna net, 0 route violations: its rounds were spent, and it left the setup miss.
* Finish (``back/finish.log``): the slow-corner judge found the latest ``clk`` register at 3.719 ns (slice 0's input
  1 read side; 657 registers after 3.6 ns, against a least arrival of 3.15 ns) and 1,334 leaf cells more than 0.47
  ns before it with the setup and hold margins to spare; each got one ``sg13g2_buf_2`` ahead of its clock input
  (``finish_late_0`` to ``finish_late_1333``; release 1.2: 3). It filled 30 supply notches on Metal5.
* Utilization after routing 53.91% (``make final-check``; release 1.2 50.33%): within the specification's 52% to
  54%. Outline, keep-out (blocked and empty), macros, pins, taps and signal layers pass.

Layout and clock
----------------

.. image:: release_1_3_layout.png
   :width: 600

The picture is the final GDS (``final/shorebird_xpt.gds`` 3bfbc87cbdc1d718) drawn by ``scripts/layout_picture.py``
with the platform's layer properties, Metal1 to Metal5 and the macros shown, the top metals hidden.

* ``make clock-final`` (one session a corner, the views' SPEF; ``build/back/reports/clock_final_*.txt``; excerpt at
  slow in ``runs/release_1_3_clock_final_slow.txt``): ``clk`` 3.210 / 3.340 / 3.717 ns at slow (min / mean / max,
  spread 0.507 ns), 2.038 / 2.134 / 2.430 ns at typical, 1.375 / 1.452 / 1.681 ns at fast; ``reg_clk`` 0.508 to
  0.579 ns at slow; port registers 0.106 ns below and 0.270 ns above the mean at slow; SRAM advance on each macro's
  earliest input register at least 1.023 / 0.639 / 0.420 ns at slow / typical / fast; 10,131 clock nets, one with 11
  loads in the report's count (``clock_trunk_east_2_net``, whose count holds antenna diodes; sign-off's electrical
  check passes); slowest clock pin 0.136 ns at typical (limit 0.150 ns).
* Cells: 142,848 placed standard cells after routing (sign-off's ``placed_cells``; release 1.2 129,846), 16 macros;
  5,457 clock gates and copies; 532 ``sg13g2_dlygate4sd3_1`` from the repairs (``back/eco2.log``).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10`` from 19:37 to 20:50 ran ``signoff run
signoff/shorebird_xpt.toml --record -j 10`` on ``final/shorebird_xpt.odb`` and ``.gds`` (``out/signoff/report.json``,
``runs/release_1_3_signoff_summary.txt``, ``runs/release_1_3_worst_paths.txt``) beside the own checks, then the
current density and the drop maps. Verdict **SIGNOFF FAIL**: 27 checks pass; slack, rebuilt and goals fail; frozen,
levels, faults and record are not applicable, and the record wrote 16 figures to ``runs/signoff.csv``. Rebuilt failed
on the Liberty models and resolved SDC in ``views/``, which were release 1.2's; ``make views-commit`` then copied the
built ones, and ``signoff run --only rebuilt`` passed 7 of 7. make ended with exit 2 for sign-off's verdict; every own
check passes.

* slack: func and bist setup -0.140 ns at slow on 8 endpoints (``u_reg.bus_addr[0]_reg`` to
  ``g_slice[1].u_slice.g_input[1].u_read.bus_rdata[21]_reg``: the register bus crosses the die from the register
  port at x about 3,000 um to slice 1 on the west side in 7.6 ns through buffers of up to 0.78 ns each, and its
  capture leaf is among the earliest, 3.006 ns); hold +0.044 ns at fast; shift hold +0.044 ns at fast, setup -6.143 ns
  at slow (72 endpoints) and -2.027 ns at typical (60), all of them ``scan_en`` to the register port's scan enables
  (listed, as in release 1.2).
* goals: clock network power 72.153 mW against the own goal of at most 68 mW (release 1.2 64.87 mW).
* clocks: port skew 0.359 ns (``clk``, slow; release 1.2 0.221 ns); electrical: no miss.
* power 255.98 mW at typical on the workload (release 1.2 243.16 mW); IR drop 0.341% (4.09 mV) VDD and 0.348% (4.18 mV)
  VSS.
* routing, antenna, drc and lvs pass (0 router violations); gatesim 24 of 24; coverage 99.42% of lines, 98.62% of
  branches; mutants 28 of 30 and 19 of 20.
* Own checks: ``make final-check`` passes (utilization 53.91%); ``make clock-final`` as above; scan flush of all 16
  chains passes and its broken copy fails; BIST with the kit's SRAM model passes on all 16 banks and its stuck cell in
  bank 5 fails as it must; the supply sources match the ten taps; ``make views-check`` passes and its moved arc fails;
  ``make em-check``: EM PASS, 2,050,964 strap and via segments within 70% of the limit at 1.25 times the workload's
  power, worst 56.7% (segments on instance pins only not judged, worst 74.9%).

With the new rows of ``signoff/pending`` (commit ad99ed8), ``signoff run --only slack,goals`` and ``signoff run
--only bench,size,placement,power,goals`` on the same database report slack and goals as OPEN on their listed items
(``setup/func`` and ``setup/bist`` at slow, the shift items, ``clock_power_mw``). The whole run was not repeated with
those rows.

Open after this run
-------------------

* Setup in modes func and bist, -0.140 ns on the register bus to slice 1's read side. The closing ECO's three rounds
  ended at -0.135 ns on its own extraction; a fourth round, or a repair of the register bus's buffer chain (buffers
  of 1x and 2x drive across the die), is the next step.
* Clock spread 0.507 ns and clock network power 72.15 mW: the registers of slice 0's input 1 and their neighbours come
  late, and the finish's answer, one buffer ahead of each early leaf cell, took 1,334 cells and left 7 ps of the
  spread. Speeding the late branch at the clock tree stage, in place of delaying the early leaves, is the next step.
* Setup of ``scan_en`` in mode shift (listed since release 1.2).
