# Shorebird-XPT

Shorebird-XPT is a 32-input, 16-output clean-switch HD-SDI crosspoint slice in IHP SG13G2 at a 120 MHz core clock.
Each input's 20-bit words (SMPTE 292) pass a timing tracker and are stored three to a row in a delay ring of 16
single-port SRAM macros (RM_IHPSG13_1P_512x64_c2_bm_bist, two inputs a bank). Every locked input within 700 words of
the house reference is read back aligned to it, and a 32-to-16 word crossbar feeds the outputs. Each output swaps
from its shadow map to its active map at the switch point of its own switch line. Memory BIST runs March C- on all
banks through their BIST ports, and a request/acknowledge register port on its own 40 MHz clock writes the maps and
reads the status.

<img src="runs/release_1_1_layout.png" alt="Routed layout" width="480">

The routed layout of release 1.1 (Metal1 to Metal5; the SRAM macros in yellow, the keep-out on the west edge), from
`runs/release_1_1.rst`.

**The RTL and constraints on main are ahead of release 1.1.** They repair three faults (State, below): the words of
a stopped input's unwritten rows, the tracker's line-number flywheel around lock, and `scan_en`'s timing in mode
shift. Their layout, release 1.2, is built from synthesis with release 1.1's outline, pins, taps, keep-out and flow;
until its record lands, the layout figures below are release 1.1's, on release 1.1's RTL.

**Release 1.1 is commit 9136e2c.** It rebuilds release 1.0's clock network on the same RTL, outline, taps, pins,
grid and placement, and its LEF equals release 1.0's: every register hangs on a clock gate copy or a leaf buffer below
its branch's tree. This is its second pass (`runs/release_1_1.rst`): the clock tree stage and every stage after it
again on release 1.0's `scan.odb`, after a first pass (commit 682791b, `runs/release_1_1_first_pass.rst`) that signed
off and missed three items. `make signoff` on its build ran `signoff run signoff/shorebird_xpt.toml --release`, which ended `SIGNOFF PASS` (31 checks pass, record 18 of 18, goals 3 of 3; frozen, levels and faults not applicable), after `signoff run --record` on the same database wrote `runs/signoff.csv`. `make signoff` itself exits non-zero for one listed reason: `make final-check` fails on utilization (50.25% against 52% to 54%, `signoff/pending`); every other part of `final-check` and every other own check passes. The views in `views/` and the figures in `runs/signoff.csv` are
release 1.1's. Its build ran in release 1.0's build folder, where make's content stamps kept every stage up to scan;
`make signoff` from a clean checkout with an empty `build/` has not been run on release 1.1 and stays open. The project's own targets that are open below are not among signoff's checks, and release 1.1 is not
signed off on them.

Release 1.0 is commit c4e89a2 (`runs/release_1_0.rst`). It rebuilds from its commit: `git checkout c4e89a2`, an
empty `build/`, then `make signoff`; its `runs/signoff.csv` and `views/` are those of that commit. The first pass of
release 1.1 rebuilds the same way from commit 682791b.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst), and the integration notes for the top level are in
[doc/integration.rst](doc/integration.rst).

## Targets

Figures come from release 1.1 (`runs/release_1_1.rst`, commit 9136e2c) unless the source column names another
run: every stage from the clock tree on run by make on release 1.0's placement, `signoff run
signoff/shorebird_xpt.toml --record` and then `--release` with the own checks of `make signoff` on its final
database. Release 1.0's figures (`runs/release_1_0.rst`, `runs/signoff.csv` at commit c4e89a2) and the first pass's
(`runs/release_1_1_first_pass.rst`) stand beside them where they moved.

| target | limit | measured | run and commit | state |
|---|---|---|---|---|
| throughput | at most 1.62 cycles per word | 1.6162 | signoff bench, release 1.1 | met |
| setup and hold uncertainty | 250 ps clk, 750 ps reg_clk, 50 ps hold | as the limits | signoff sdc, release 1.1 | met |
| port budgets | rx 3.75 ns, tx 3.3 ns, ref and test 4.2 ns, register port 12.5 ns | as the limits | signoff sdc, constrained, release 1.1 | met |
| outline | fixed, at most 8,840,000 um2 (goal), 1.4:1, long edges north and south | 3,506.40 by 2,506.14 um, 8,787,529 um2, 1.3991 | `make final-check`, signoff goals, release 1.1 | met |
| utilization after routing | 53% (52 to 54%) | 50.25% (first pass 50.21%, release 1.0 52.61%): release 1.0's outline, taps and LEF held (review M1), no cell added for utilization | `make final-check`, release 1.1 | open (listed miss) |
| keep-out | W/5 deep, H/4 tall, y 0.525 H to 0.775 H, free on every layer | x 0 to 701.28 um, y 1,315.44 to 1,942.92 um; blocked and empty after routing; free in the LEF on Metal1 to TopMetal2 | `make final-check`, `make views-check`, release 1.1 | met |
| supply taps | five TopMetal2 taps per rail | 3 north, 2 south per rail | `make final-check`, release 1.1 | met |
| cells | about 34,000 (estimate) | 92,649 synthesized at RAB_DEPTH 3 (25,772 flops); 130,736 standard cells and 16 macros placed after routing | `make cell-count`, query of `runs/release_1_1.rst` | open |
| placed cells, release 1.1 | fewer than release 1.0's 134,459, groups reported | 130,736 (first pass 130,435): 3,204 clock-tree cells (release 1.0 9,679, first pass 3,115), 5,157 clock gates and copies (675, 5,150), 424 hold cells (4,232, 453) | query of `runs/release_1_1.rst`, `make clock-power` | met |
| region density | 60% before the clock tree | 58.0% densest (north channel 2) | `build/pnr/reports/regions.rst`, closure pass (the placement of both releases) | met |
| placed setup at slow | within about 5% of the period | +0.061 ns after timing repair | closure pass | met |
| global-route overflow | none before detailed routing | after the tree 221 in the congestion report (160 edges, 218 over the macros), 242 in the router's layer table (Metal4 36, Metal5 206); release 1.0 229 and 267, first pass 216 and 236; three attempts | release 1.1, `runs/closure_grt_capacity.rst` | open |
| detailed route | no violation | 0 after the closing ECO's and the finish's routes; sign-off's routing check passes | release 1.1, signoff routing | met |
| clock arrival spread | at most 0.5 ns at slow, derated | 3.003 to 3.472 ns (0.469 ns) after routing; attempt 3 (release 1.0 1.671 ns; first pass 0.583 ns; second pass before the finish's early-leaf delay 0.522 ns) | `make clock-final`, release 1.1 | met |
| clock insertion | at most 3.5 ns at slow, derated | mean 3.250 ns (release 1.0 3.614 ns, first pass 3.243 ns) | `make clock-final`, release 1.1 | met |
| SRAM clock advance | the macro's input hold (0.70 / 0.42 / 0.28 ns) on each macro's earliest input register, no delay cell on an SRAM net | 1.023 / 0.641 / 0.427 ns least at slow / typical / fast; no delay cell drives a macro pin (release 1.0: 3 on bank 15's A_DIN) | `make clock-final`, query of `runs/release_1_1.rst` | met |
| `reg_clk` balance | gated and ungated registers at one delay, no delay cell on `reg_ack` | 0.508 to 0.595 ns at slow (0.087 ns; release 1.0 0.935 to 1.012 ns, first pass 0.353 to 0.943 ns); the finish found no output short of hold and added no delay cell | `make clock-final`, `build/back/finish.log`, release 1.1 | met |
| clock network power | at most 68 mW (own goal), typical, workload | 65.08 mW (release 1.0 80.40 mW, first pass 64.16 mW) | signoff power and goals, release 1.1 | met |
| port register skew | 0.5 ns with macros | 0.231 ns (first pass 0.280 ns, release 1.0 0.422 ns); the closing ECO delays no port flop (release 1.0: 33) | signoff clocks, release 1.1 | met |
| clock nets | no clock net over the slew or capacitance limit, fanout as sign-off counts it | slowest clock pin 0.136 ns at typical against 0.150 ns; nets that feed leaf cells at most 7 loads; two trunk nets over 8 only with antenna diodes (5 and 6 cells) | `make clock-final`, query of `runs/release_1_1.rst`, signoff electrical | met |
| timing, routed | setup and hold met in every mode and corner | setup +0.042 ns (func and bist, slow), hold +0.053 ns (fast); release 1.0 +0.066 / +0.017 ns, first pass +0.090 / +0.008 ns | signoff slack, release 1.1 | met |
| electrical | no slew, capacitance or fanout miss | none at any corner; antenna diodes counted as capacitance | signoff electrical, release 1.1 | met |
| antennas | none | none | signoff antenna, release 1.1 | met |
| routing, DRC, LVS | no marker, LVS clean | routing, drc and lvs pass | signoff routing, drc, lvs, release 1.1 | met |
| static IR drop | 2% per rail at 1.25 times peak power (1.6% at the workload) | 0.334% (4.01 mV) VDD, 0.346% (4.15 mV) VSS at the workload's 243.3 mW | signoff ir, `make ir-maps`, release 1.1 | met |
| supply EM | 70% of the DC limit at 1.25 times peak power | EM PASS: 1,962,450 strap and via segments within 70% of the limit; worst 54.9% (VSS Metal5 strap of the macro grid under the north 5W/6 tap); segments on instance pins only are not judged (worst 72.6%) | `make em-check`, release 1.1 | met |
| BIST | passes on every macro | passes at RTL, in gate simulation of the final netlist (signoff gatesim), and on the final netlist with the kit's SRAM model (`make bist-kit`, all 16 banks; its stuck cell in bank 5 fails as it must) | signoff bench, gatesim, `make bist-kit`, release 1.1 | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | signoff mutants, release 1.1 | met |
| coverage | 90% of lines and branches | 99.39% lines, 98.58% branches | signoff coverage, release 1.1 | met |
| power | measured on the peak workload | 243.3 mW at typical (release 1.0 257.9 mW, first pass 242.4 mW) | signoff power, release 1.1 | measured |
| hand-off views | LEF, Liberty, SPEF, netlist, SDC of each mode; LEF equal to release 1.0's | LEF equal to release 1.0's; Liberty models and resolved SDC renewed and committed in `views/`; `make views-check` passes (LEF 6 of 6, SDC 3 of 3, Liberty 60 figures a corner, none off by more than 1 ps; its moved arc fails as it must); `[[rebuilt]]` 7 of 7 | `make views`, `make views-check`, signoff rebuilt, release 1.1 | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS under `--release`: 31 checks pass, record 18 of 18 against `runs/signoff.csv`, goals 3 of 3; frozen, levels and faults not applicable | `runs/release_1_1_signoff_summary.txt`, release 1.1 | met |
| record | `signoff run --record` on the final database before the release run | SIGNOFF PASS: 30 checks pass; frozen, levels, faults and record not applicable; 16 figures written (power 243.34 mW, setup +0.0415 ns, hold +0.0526 ns); compared with release 1.0's file at c4e89a2 in `runs/release_1_1.rst` | `runs/release_1_1_record_summary.txt`, `runs/signoff.csv` | met |

## Closed and open

Closed in release 1.1 (`runs/release_1_1.rst`, `runs/release_1_1_first_pass.rst`, `runs/clock_leaf_structure.rst`,
`runs/release_1_0_clock_power.rst`):

- Release 1.0's clock network power was split cell by cell: `make clock-power` reproduces sign-off's 80.40 mW.
- The leaf-cell clock structure: every `clk` and `reg_clk` register hangs on a leaf cell (a clock gate copy or a leaf
  buffer) below its branch's tree. After routing `clk` spreads 0.469 ns with a mean of 3.250 ns at slow (release 1.0:
  1.671 and 3.614 ns; first pass 0.583 and 3.243 ns; this pass 0.522 ns before the finish delayed one early leaf
  buffer, so the target was met at the third attempt), each macro's clock lands at least 1.023 / 0.641 / 0.427 ns
  before its earliest input register at slow / typical / fast, and no delay cell drives an SRAM pin. Clock network
  power 65.08 mW (release 1.0: 80.40 mW); 130,736 placed standard cells (134,459), of them 3,204 clock-tree cells
  (9,679) and 424 hold cells (4,232). The LEF equals release 1.0's; the Liberty models, the resolved SDC and the
  integration notes' clock latency are renewed.
- Nets that feed leaf cells carry at most 7 loads, and the leaf clusters are cut with the routed leaf nets' wire
  load of the first pass (`runs/leaf_wire_load.rst`): the finish needs no gate copy after routing (first pass: 4).
- `reg_clk` is balanced: its registers arrive from 0.508 to 0.595 ns at slow (first pass: 0.353 to 0.943 ns); `reg_ack` needs no delay cell (first pass: one).
- The closing ECO counts antenna diodes as capacitance and not as fanout, as sign-off does; its rounds end clean.
- The finish stage judges the closing ECO's database one corner a session, as sign-off does, and delays a leaf cell
  that comes early after routing.
- Why a rebuild's `back/grt.odb` differs from the recorded one while `back/route.odb` does not, and why the GDS
  differs in bytes: `runs/release_1_1_first_pass.rst`.

Closed in release 1.0 (`runs/release_1_0.rst`): the whole flow from a clean checkout, `make signoff` with
`SIGNOFF PASS` under `--release`, and `runs/signoff.csv` as recorded at commit c4e89a2. Closed in the closing ECO
(`runs/closure_eco2.rst`) and the closure pass (`runs/closure_pass.rst`): as those records say.

Open, each in `signoff/pending` (own rows). Release 1.1 is not signed off on these targets:

- Utilization after routing: 50.25% against the specification's 53% (52% to 54%). Release 1.1 is a drop-in
  replacement for release 1.0: it keeps the outline, taps, keep-out, pins and LEF that the top level has fixed, takes
  clock-tree and hold cells out and adds no cell for utilization (review M1); release 1.0 meets it at 52.61%. `make
  final-check` fails on this one item, and so `make signoff` exits non-zero for this one listed reason; every other
  part of `final-check` and every other own check passes (`runs/release_1_1.rst`).
- Global-route overflow after the tree: 221 in the congestion report (160 edges, 218 over the macros), 242 in the router's final layer
  table (Metal4 36, Metal5 206) over the macros; three attempts (`runs/grt_default_vias.rst`,
  `runs/trial_channel100.rst`, `runs/closure_grt_capacity.rst`); the detailed route ends clean. What remains is the
  router counting the turned macros' Metal4 obstruction against Metal5.
- Size: 92,649 synthesized cells against the estimate of 34,000 (specification, Size).
- The grid stage puts rail via landings 0.005 to 0.205 um from the macro straps of the same net; the finish joins
  them (30 gaps), and sign-off's drc finds no marker. Both releases reuse the same grid; the fix in the grid stage
  waits for a pass from the grid on.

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
| `make signoff` | every stage above, then `signoff run signoff/shorebird_xpt.toml --release` (`SIGNOFF_FLAGS=` for a plain run) beside the own checks of the final layout: floorplan targets and region table, clock latency and skew (`clock-final`), scan flush and its broken copy, the drop analysis's feed points, the BIST of the final netlist with the kit's SRAM model and its stuck cell, and the views' checks; after signoff's run, the current density (`em-check`) and the drop maps, which read its drop analysis |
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
side's lost flag, other read-ahead depths, the four-state check and the own scripts' cases), synthesis with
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

After release 1.1 the RTL changed for three faults, each with a test that fails before the change and passes after
it:

- A row of another lap (a row that a stopped input never wrote) leaves the read side as `BLACK_WORD` and sets
  STATUS_A bit 29; its assertion fires only for an input that keeps sending (`rtl/read_side.sv`; read-side unit
  tests with a stop and with a lost write; bench `test=stop`).
- The tracker learns the last line only from a confirmed 1 or from a 2 that follows a received 1, continues the
  count after an unconfirmed 1, adopts a valid number after a line without one before the last line is learned, and
  forgets the last line when it leaves lock (`rtl/sdi_tracker.sv`; tracker unit cases of an LN error and a missing
  EAV in the first frame and of a format change; bench `test=ln_lock`).
- `constraints/shift.sdc` holds `test_mode` alone, so mode shift times `scan_en` with its 4.2 ns budget; the flow's
  constraints keep `scan_en`'s hold paths for repair.

The sign-off bench runs 11 cases, the 9 locked ones and `stop` and `ln_lock`.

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
- The global router counts the turned macros' Metal4 obstruction against Metal5 (`runs/closure_grt_capacity.rst`);
  the flow works round it with Metal5's adjustment at 0, and 221 units of overflow remain over the macros in
  release 1.1 (229 in release 1.0).
- The first ECO's antenna round repeats the router's first passes and left shorts where the global route
  overflows; the closing ECO's rounds reroute only the nets that they touch, and its detailed routes ended with 0
  violations.
- The flow's extraction reads some port registers' clock up to 0.147 ns later than sign-off's; the closing ECO
  therefore delays port flops from 0.35 ns before the mean, against sign-off's 0.5 ns.
- The closing ECO judges slow and fast in one session on the flow's constraints, and missed what sign-off then found
  on the first release 1.1 layout (a clock net over the transition limit at typical, an output hold at fast); the
  finish stage now judges one corner a session as sign-off does.
- The clock tree stage balances on placement parasitics. After routing, one leaf buffer of branch `south_0` came
  0.30 ns before the mean at slow in release 1.1's second pass (clk spread 0.522 ns); the finish now delays such a
  leaf cell, one buffer ahead of its clock input, where its registers' setup and hold allow (`runs/release_1_1.rst`).
- The clock report counts antenna diodes as loads: two trunk nets show 10 loads there, of which 5 and 6 are cells
  (`runs/release_1_1.rst`); sign-off counts diodes as capacitance.
- The second balance of the branches after the SRAM taps raises its target with each pass (3.358 to 3.485 ns at the
  clock tree stage of release 1.1's second pass), since each pass aims at the latest branch.
- KLayout writes the date into the GDS, so a rebuilt GDS differs from the recorded one in its date stamps only.
- Two signoff runs side by side on this machine (47 GB of memory, no swap) ran out of memory: the kernel stopped a
  13 GB process in each (`runs/release_1_0.rst`). `make signoff` and `make signoff-record` run one after the other.
- OpenROAD writes a copy of the closing ECO's global-route congestion report into the working folder under a
  one-character name (seen in the closing ECO of `runs/closure_eco2.rst` and again in that of release 1.0); it is not committed.

A clean-clone run of `.ci/run` passed on commit 1897735 (703 s), after release 1.1 (9136e2c); the commit after it
changes only this line.
