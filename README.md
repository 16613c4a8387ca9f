# Shorebird-XPT

Shorebird-XPT is a 32-input, 16-output clean-switch HD-SDI crosspoint slice in IHP SG13G2 at a 120 MHz core clock.
Each input's 20-bit words (SMPTE 292) pass a timing tracker and are stored three to a row in a delay ring of 16
single-port SRAM macros (RM_IHPSG13_1P_512x64_c2_bm_bist, two inputs a bank). Every locked input within 700 words of
the house reference is read back aligned to it, and a 32-to-16 word crossbar feeds the outputs. Each output swaps
from its shadow map to its active map at the switch point of its own switch line. Memory BIST runs March C- on all
banks through their BIST ports, and a request/acknowledge register port on its own 40 MHz clock writes the maps and
reads the status.

<img src="runs/release_1_6_layout.png" alt="Routed layout" width="480">

The routed layout of release 1.6 (Metal1 to Metal5; the SRAM macros in yellow, the keep-out on the west edge), from
`runs/release_1_6.rst`.

**Release 1.6 lays out the RTL of commit 66beeb2 with the flow of commit 3a2063f; its views, `runs/signoff.csv` and
run records are those of the commit that adds its sign-off to `runs/release_1_6.rst`.** Synthesis, floorplan, grid,
placement and scan are release 1.5's (their inputs did not change); the clock tree stage and every stage after it
ran anew, with the outline, pins, taps, keep-out and grid settings of releases 1.0 to 1.5, at the pinned thread
counts; its LEF equals theirs. Release 1.6 keeps the 256 clock gates whose gated clock toggles on under 1% of the
cycles of the sign-off workload at the root of their registers, with leaf buffers below them, instead of a copy at
every cluster, and its finish repairs the pins near their slew or capacitance limit and strengthens `scan_en`'s path
to the register port. `make signoff SIGNOFF_FLAGS=--record` on its final database ran `signoff run
signoff/shorebird_xpt.toml --record` with the own checks of the final layout: `SIGNOFF FAIL`, 27 checks pass; rebuilt failed on release 1.5's views, which `views/` now replaces, and goals failed only on `signoff/pending`'s row for clock power, which that run found met and which is now removed (`signoff run --only rebuilt,bench,size,placement,power,goals` then: rebuilt 7 of 7, goals 3 of 3). Clock network power is
64.461 mW against the goal of 68 mW (release 1.5: 68.033 mW); setup in modes func and bist is met (+0.064 ns at slow);
slack is open on the listed `scan_en` item in mode shift only (-1.907 ns at slow; release 1.5: -2.721 ns). The clock
arrival spread is 0.566 ns at slow against the own target of 0.5 ns (release 1.5: 0.402 ns), a listed miss: 37
registers of three idle gate cells come early after routing. Release 1.6 is not signed off, and `signoff run
--release` was not run. `signoff/pending` lists each open item.

Earlier releases and their records: 1.5 is commit 77d774b (`runs/release_1_5.rst`), 1.4 is commit 58334bc
(`runs/release_1_4.rst`), 1.3 is commit ad99ed8 (`runs/release_1_3.rst`), 1.2 is commit a1a0893
(`runs/release_1_2.rst`), 1.1 is commit 9136e2c (`runs/release_1_1.rst`) and 1.0 is commit c4e89a2
(`runs/release_1_0.rst`). Each rebuilds from its commit: `git checkout`, an empty `build/`, then `make signoff`.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst), and the integration notes for the top level are in
[doc/integration.rst](doc/integration.rst).

## Targets

Figures come from release 1.6 (`runs/release_1_6.rst`): the clock tree stage and every stage after it on release
1.5's scan database, then `make signoff SIGNOFF_FLAGS=--record` on its final database (`signoff run
signoff/shorebird_xpt.toml --record` with the own checks of the final layout).

| target | limit | measured | run | state |
|---|---|---|---|---|
| throughput | at most 1.62 cycles per word | 1.6162 | signoff bench | met |
| setup and hold uncertainty | 250 ps clk, 750 ps reg_clk, 50 ps hold | as the limits | signoff sdc | met |
| port budgets | rx 3.75 ns, tx 3.3 ns, ref and test 4.2 ns, register port 12.5 ns | as the limits; `scan_en` timed in mode shift against `clk` | signoff sdc, constrained | met |
| test-control timing | `scan_en` timed with its budget, setup at slow and hold at fast | mode shift times it: hold met at fast (+0.064 ns); setup met on every endpoint but the register port's `reg_clk` scan enables, which miss the 8.333 ns clock-crossing bound by 1.907 ns at slow (72 endpoints; release 1.5: 2.721 ns); met at typical | signoff slack | open (listed miss) |
| outline | fixed, at most 8,840,000 um2 (goal), 1.4:1, long edges north and south | 3,506.40 by 2,506.14 um, 8,787,529 um2, 1.3991 | `make final-check`, signoff goals | met |
| utilization after routing | 53% (52 to 54%) | 53.64% | `make final-check` | met |
| keep-out | W/5 deep, H/4 tall, y 0.525 H to 0.775 H, free on every layer | x 0 to 701.28 um, y 1,315.44 to 1,942.92 um; blocked and empty after routing; free in the LEF on Metal1 to TopMetal2 | `make final-check`, `make views-check` | met |
| supply taps | five TopMetal2 taps per rail | 3 north, 2 south per rail | `make final-check` | met |
| cells | about 34,000 (estimate) | 101,440 synthesized at RAB_DEPTH 3 (27,372 flops); 143,900 standard cells (4,672 of them antenna diodes) and 16 macros placed after routing | signoff size, placement | open |
| region density | 60% before the clock tree | 59.4% densest | `build/pnr/reports/regions.rst` | met |
| global-route overflow | none before detailed routing | after the tree 310 in the router's layer table (Metal5 274, Metal4 31), 271 in the congestion report (214 edges, 265 over the macros); three attempts | `runs/closure_grt_capacity.rst` | open |
| detailed route | no violation | 0 after the closing ECO's and the finish's routes; sign-off's routing check passes | signoff routing | met |
| clock arrival spread | at most 0.5 ns at slow, derated | 2.914 to 3.479 ns (0.566 ns) after routing; 37 registers of three idle gate cells below the window | `make clock-final` | open (listed) |
| clock insertion | at most 3.5 ns at slow, derated | mean 3.180 ns | `make clock-final` | met |
| SRAM clock advance | the macro's input hold (0.70 / 0.42 / 0.28 ns) on each macro's earliest input register, no delay cell on an SRAM net | 0.813 / 0.512 / 0.339 ns least at slow / typical / fast | `make clock-final` | met |
| `reg_clk` balance | gated and ungated registers at one delay, no delay cell on `reg_ack` | 0.510 to 0.581 ns at slow (0.071 ns) | `make clock-final` | met |
| clock network power | at most 68 mW (own goal), typical, workload | 64.461 mW (release 1.5: 68.033 mW) | signoff power and goals | met |
| port register skew | 0.5 ns with macros | 0.150 ns (`clk`, func, slow) | signoff clocks | met |
| clock nets | no clock net over the slew or capacitance limit, fanout as sign-off counts it | slowest clock pin 0.134 ns at typical against 0.150 ns; no clock net over the limits in sign-off's count | `make clock-final`, signoff clocks and electrical | met |
| timing, routed | setup and hold met in every mode and corner | func and bist: setup +0.064 ns at slow, hold +0.064 ns at fast; shift: hold +0.064 ns, setup as the test-control row | signoff slack | met in func and bist; shift as listed |
| electrical | no slew, capacitance or fanout miss | none at any corner; antenna diodes counted as capacitance | signoff electrical | met |
| antennas | none | none in sign-off's check; on the GDS with the macros' own metal and gates, a diode or driver counted only on the layers that join it: no SRAM input over the limit, 8 gate shapes of four standard cells at 200.3 to 201.1 on Metal2 to Metal4, which the check lets stand (up to 220); every driven SRAM input (2,480) has a diode on its net, 51 of them 30 to 68.1 um from the pin | signoff antenna, `make antenna-gds`, the finish's diode judge | met |
| routing, DRC, LVS | no marker, LVS clean | routing, drc and lvs pass (0 router violations, 0 drc markers); wide-line spacing Mn.e and Mn.f on Metal2 to Metal5: 0 markers; the grid stage joins 33 supply notches on Metal5 before routing and the finish none | signoff routing, drc, lvs, `make metal-wide-space` | met |
| static IR drop | 2% per rail at 1.25 times peak power (1.6% at the workload) | 0.367% (4.41 mV) VDD, 0.358% (4.30 mV) VSS at the workload's 248.2 mW | signoff ir | met |
| supply EM | 70% of the DC limit at 1.25 times peak power | EM PASS: 2,036,236 strap and via segments within 70% of the limit; worst 55.1%; segments on instance pins only are not judged (worst 72.8%) | `make em-check` | met |
| BIST | passes on every macro | passes at RTL, in gate simulation of the final netlist (signoff gatesim, 24 of 24), and on the final netlist with the kit's SRAM model (`make bist-kit`, all 16 banks; its stuck cell in bank 5 fails as it must) | signoff bench, gatesim, `make bist-kit` | met |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | signoff mutants | met |
| coverage | 90% of lines and branches | 99.42% lines, 98.62% branches | signoff coverage | met |
| power | measured on the peak workload | 248.2 mW at typical | signoff power | measured |
| hand-off views | LEF, Liberty, SPEF, netlist, SDC of each mode; LEF equal to the earlier releases' | LEF equal to those of releases 1.0 to 1.5; Liberty models and resolved SDC renewed and committed in `views/`; `make views-check` passes and its moved arc fails; `[[rebuilt]]` 7 of 7 after `make views-commit` | `make views`, `make views-check`, signoff rebuilt | met |
| sign-off | SIGNOFF PASS | `SIGNOFF FAIL` under `--record`: 27 checks pass; slack (listed shift item) open; rebuilt (before the views were committed) and goals (the removed pending row of the met clock power) failed; `--release` not run | `runs/release_1_6_signoff_summary.txt` | open |
| record | `signoff run --record` on the final database | 16 figures written to `runs/signoff.csv` (power 248.21 mW, clock power 64.461 mW, setup -1.907 ns from the shift item, hold +0.064 ns) | `runs/release_1_6_signoff_summary.txt`, `runs/signoff.csv` | met |

## Open

Each item is in `signoff/pending`. Release 1.6 is not signed off:

- `scan_en`'s setup in mode shift on the register port's `reg_clk` registers and clock gates: counted from `clk`, the
  launch crosses to `reg_clk` under the 8.333 ns crossing bound and misses by 1.907 ns at slow (72 endpoints); it is
  met at typical. Their own tree's root hangs on the port's net, which the placement's second repair buffers with
  the other 28,000 loads: 1.62 ns of the 2.41 ns from the pin lie ahead of the root, after the finish made the
  three `sg13g2_buf_1` there `sg13g2_buf_4`.
- `clk` arrival spread 0.566 ns at slow against 0.5 ns (2.914 to 3.479 ns): 37 registers of three idle gate cells
  fed from the branch drivers of `north_0` and `north_2` come up to 0.065 ns before the window after routing, where
  the finish delays an early leaf cell by one `sg13g2_buf_2` only. Release 1.5 met it (0.402 ns).
- Global-route overflow after the tree: 310 in the router's layer table, 271 in the congestion report, 265 of them
  over the macros; three attempts (`runs/grt_default_vias.rst`, `runs/trial_channel100.rst`,
  `runs/closure_grt_capacity.rst`); the detailed route ends clean and the keep-out empty. The global route on the
  placement overflows 1,033.
- Size: 101,440 synthesized cells against the estimate of 34,000 (specification, Size).

## Building

`build/` holds every result and is not committed. A stage is redone when the content of its inputs changes, not
their dates: each database has a stamp of its inputs' checksums beside it (`*.inputs`).

| command | builds |
|---|---|
| `make` | synthesis, floorplan, grid and placement (`build/synth`, `build/pnr`) |
| `make cts`, `make build/back/grt.odb`, `make route`, `make eco`, `make eco2` | scan and clock tree, global route with repair and antenna cells, detailed route, the ECO stage, the closing ECO (`build/back`) |
| `make finish` | fill, the joined supply gaps on Metal5, the final database and the GDS streamed by KLayout (`build/final`) |
| `make views` | the hand-off views in `build/views`: LEF abstract with the keep-out free, netlist, SPEF and Liberty of slow, typical and fast (one session a corner), resolved SDC of func, shift and bist |
| `make views-commit` | copies the LEF, the three Liberty models and the three resolved SDC files into `views/`, which `[[rebuilt]]` holds equal to the built ones |
| `make views-check` | the LEF keep-out check, the SDC check and each corner's Liberty model against flat timing (1 ps), with a moved arc that must fail |
| `make signoff` | every stage above, then `signoff run signoff/shorebird_xpt.toml --release` (`SIGNOFF_FLAGS=` for a plain run) beside the own checks of the final layout: floorplan targets and region table, clock latency and skew (`clock-final`), scan flush and its broken copy, the drop analysis's feed points, the BIST of the final netlist with the kit's SRAM model and its stuck cell, the views' checks, `metal-wide-space` and `antenna-gds`; after signoff's run, the current density (`em-check`) and the drop maps, which read its drop analysis |
| `make antenna-gds` | antenna ratios of the final GDS with the metal and gates inside the macros, a diode or driver counted only on the layers whose metal joins it: a copy of the kit's `antenna.drc` made at run time in `build/layout_checks/antenna` (`scripts/antenna_strict.sh`) |
| `make metal-wide-space` | the kit's wide-line spacing rules Mn.e and Mn.f on Metal2 to Metal5 of the final GDS, in deep mode (`scripts/metal_wide_space.sh`) |
| `make signoff-record` | `signoff run signoff/shorebird_xpt.toml --record` on the final layout, which writes its figures to `runs/signoff.csv` (signoff refuses `--record` together with `--release`) |
| `make clock-power` | the clock network's power at typical by cell, role and level, and the clock gates' table (`scripts/clock_power.tcl`): on a routed database with its SPEF and sign-off's workload activity, or on any database with the clock-only activity of `runs/release_1_0_clock_gates.tsv` |
| `make doc-tables` | the generated tables of the documents (pins, scan chains, exceptions by mode, cell sources) from the build |

The thread counts are pinned: the Makefile runs the route, first ECO and closing ECO stages at 12 threads and the
finish at 8, as the signed-off layout was made, and the other stages at `PNR_THREADS` and `BACK_THREADS` (4). A
stage repeats exactly at the same count.

## Test command

    bash .ci/run

CI runs it on a clean clone. It runs the sign-off checks that need no layout (lock, design, bench, coverage,
mutants), the project's own tests (`tests/run_own.sh`: unit benches, the scheduling proof, the proof of the read
side's lost flag, other read-ahead depths, the four-state check and the own scripts' cases, among them the two
layout checks on small GDS cases written at test time), synthesis with
`signoff run --early` on the netlist, and the flow through global placement with the floorplan checks and
`signoff run --early` on the placed database. Its last line is `N passed, N failed`.

## Tools

The project needs these tools on PATH, as this machine provides them:

- `signoff`, the project's sign-off command. Only its `SIGNOFF PASS` counts as signed off.
- Yosys (with read_slang), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, SymbiYosys with Yices, KLayout,
  Python 3.
- The IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2` and the ORFS platform files at `$FLOW_HOME/platforms/ihp-sg13g2`.

## State

**RTL.** The RTL of commit 678fe05 was frozen. One change followed, for a cited report: commit e44b654 registers
the reference's pop tick in each bank slice and out lane (32 flops), because the setup misses of
`runs/back_outline.rst` were clock-gate enables fed by one flop across the die. The tick, the output latency and the
switch point are unchanged; the unit benches and the sign-off bench pass on it. Any later RTL change needs a reason
from a report, a review or a failing test.

The tracker adopts line numbers and learns the frame's last line only from numbers on which two sources agree
(specification, Tracker), and the read side takes a ring row as written in this lap only when the packer has written
it since reset or the last BIST run and it carries the expected lap (specification, Read side). `constraints/shift.sdc`
holds `test_mode` alone, so mode shift times `scan_en` with its 4.2 ns budget. The sign-off bench runs 12 cases,
signoff's maximum: the 9 locked ones and `stop`, `ln_lock` and `bist_stop`.

The RTL, the specification, the model and the bench are complete at full size: 32 trackers and packers, 16
schedulers and SRAM banks, 32 read sides at RAB_DEPTH 3, 4 crossbar groups, 16 out lanes, the BIST and the register
port. Review findings R1, R2, R4 to R7 and C1 to C4 are closed by tests; R3, R8 and K1 to K5 (from the full pass on the
fixed outline) have their states and runs in `doc/design_review.rst`.

Weaknesses found and not fixed:

- Mutants 9 and 111 of the closure pass (`bank_sched.sv` lines 54 and 38) change only the order and count of
  accesses at the macro pins; the unit bench `tests/unit/read/tb_bank_sched` kills both, but the sign-off bench
  cannot see the macro pins. The mutant of `read_side.sv` line 407 (110 in the closure pass, 109 before) is
  equivalent: `tests/proof/read_lost.sh` proves by k-induction that the `lost` flag never rises in mode func from
  reset (specification, Alignment). The logic stays as a guard.
- Mutants 22 and 27 of the sign-off draw (releases 1.4 to 1.6) survive the sign-off bench (`sdi_tracker.sv`: `match_previous`
  stuck at 1 in the unconfirmed-1 term; `previous_next[7]` stuck at 0 in the compare of `counted_next`). Mutant 22
  also survives the tracker unit bench, and its sweep of single faults loses no line with it. Mutant 27 acts only
  where the count from before an unconfirmed 1 reaches 128 or more, which no case of either bench holds. Mutant 9
  of `bank_sched.sv` survives as in earlier releases (see above). `previous_counted` inverted is killed by the
  sign-off bench's `ln_lock` (input 5, two LN faults) and by the tracker unit bench (`LN case 8`). Two terms of the
  tracker change no output in any case of the tracker unit bench or the sign-off bench, and the sweep loses no line
  without either: a received 2 in the rule after a differing line, and `two_valid`. The exclusion of the count from
  before an unconfirmed 1 from the sure numbers (`counted_next`) changes no output under one fault; `LN case 10` and
  `ln_lock`'s input 5 fail without it.
- The sign-off bench's 12 runs took 44 s in all in release 1.6's sign-off run (45 s in release 1.5's), over the 40 s after which signoff
  notes that gatesim and mutants are slow.
- The read side's stale-row assertion tells a stopped input from a running one by the input's word strobe, over a
  window of 16,384 cycles after a pause with a record; a read-before-write fault within that window after a pause
  sets STATUS_A bit 29 without failing the assertion.
- The global router counts the turned macros' Metal4 obstruction against Metal5 (`runs/closure_grt_capacity.rst`);
  the flow works round it with Metal5's adjustment at 0, and overflow remains over the macros (release 1.6: 265 units
  in the congestion report). Release 1.2's router also reported 86 units in one column across the
  keep-out, where no cell stands; release 1.3's reports none there, and the cause was not found.
- The first ECO's antenna round repeats the router's first passes and left shorts where the global route
  overflows; the closing ECO's rounds reroute only the nets that they touch, and its detailed routes ended with 0
  violations.
- The flow's extraction reads some port registers' clock up to 0.147 ns later than sign-off's; the closing ECO
  therefore delays port flops from 0.35 ns before the mean, against sign-off's 0.5 ns.
- The closing ECO judges slow and fast in one session on the flow's constraints, and missed what sign-off then found
  on the first release 1.1 layout (a clock net over the transition limit at typical, an output hold at fast); the
  finish stage now judges one corner a session as sign-off does.
- The clock tree stage balances on placement parasitics, and routing changes each branch's delay by a different
  amount. The first ECO balances the branches again on the extracted parasitics (release 1.6: 11 delay buffers
  removed), and the finish delays a leaf cell that still comes more than 0.47 ns before the latest register by one
  `sg13g2_buf_2` (26 in release 1.6, 24 of them leaf buffers of idle gates), which left 37 registers below the
  0.5 ns window.
- The clock report counts antenna diodes as loads: `clock_trunk_east_1_net` shows 9 loads there in release 1.6
  (`runs/release_1_6.rst`); sign-off counts diodes as capacitance and finds no net over its fanout limit.
- OpenROAD stopped with signal 11 in the closing ECO's second editing round (its incremental global route, in the
  session of the first round) on release 1.4's first pass; the closing ECO now runs one editing round and one
  judging round (`BACK_ECO2_ROUNDS` 2). In release 1.6 the judging round still found three pins over a limit, which
  the finish repairs; the finish's judges take sign-off's 12% on the slow corner's wire capacitance as their margin. A trial of the first ECO on release 1.3's database ended once with
  `STA-0564` ("rtl_macro_placer positional arguments not supported") after its last report, while its script was
  being edited; the release run did not show it, and the cause was not found.
- The second balance of the branches after the SRAM taps raises its target with each pass (3.358 to 3.485 ns at the
  clock tree stage of release 1.1's second pass), since each pass aims at the latest branch.
- Legalization puts an SRAM input's diode where a row has room: in release 1.6, 51 of the 2,480 driven SRAM inputs
  have their nearest diode 30 to 68.1 um from the pin (`build/back/reports/finish_sram_diodes.txt`), since the rows
  beside the macros' pin edges were full when the ECO stages and the finish added them. The GDS antenna check finds none of these inputs over the limit. Each ECO stage and
  the finish add a diode where a pin has none within 30 um, so they added 347, 308 and 82 diodes beyond the 2,480 of the
  global route.
- The GDS antenna check (`make antenna-gds`) finds 8 gate shapes of four standard cells at ratios 200.3 to 201.1 in
  release 1.6 (two flops of the schedulers of slices 0 and 13, a bank output flop of slice 11, a repair buffer
  on slice 1's bank output), which sign-off's antenna check passes; the GDS check lets a ratio up to 220 stand.
- A trial clock tree of release 1.6 (feeds hung directly on the branch driver's net) stopped with `STA-0341`
  ("incomplete command at end of file") after the SRAM taps had collected their tree nodes; the cause was not found,
  and no later run showed it (`runs/release_1_6.rst`).
- KLayout writes the date into the GDS, so a rebuilt GDS differs from the recorded one in its date stamps only.
- Two signoff runs side by side on this machine (47 GB of memory, no swap) ran out of memory: the kernel stopped a
  13 GB process in each (`runs/release_1_0.rst`). `make signoff` and `make signoff-record` run one after the other.
- OpenROAD writes a copy of the closing ECO's global-route congestion report into the working folder under a
  one-character name (seen in the closing ECO of `runs/closure_eco2.rst` and again in that of release 1.0); it is not committed.

A clean-clone run of `.ci/run` passed on commit 5c1ada8 (989 s) and on d31e7cf (1,082 s); the commits after it
correct a comment of `flow/cts.tcl` (a comment only; the stages were not run again), the specification and the record of release 1.6.
