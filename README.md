# Shorebird-XPT

Shorebird-XPT is a 32-input, 16-output clean-switch HD-SDI crosspoint slice in IHP SG13G2 at a 120 MHz core clock.
Each input's 20-bit words (SMPTE 292) pass a timing tracker and are stored three to a row in a delay ring of 16
single-port SRAM macros (RM_IHPSG13_1P_512x64_c2_bm_bist, two inputs a bank). Every locked input within 700 words of
the house reference is read back aligned to it, and a 32-to-16 word crossbar feeds the outputs. Each output swaps
from its shadow map to its active map at the switch point of its own switch line. Memory BIST runs March C- on all
banks through their BIST ports, and a request/acknowledge register port on its own 40 MHz clock writes the maps and
reads the status.

<img src="runs/closure_layout.png" alt="Routed layout" width="480">

The routed layout (Metal1 to Metal5; the SRAM macros in yellow, the keep-out on the west edge) after the ECO stage,
from the closure pass of `runs/closure_pass.rst` (RTL of commit e44b654, flow of commits 74f88d0 and 78e4e92). It
is not signed off: the targets table says what is open.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst), and the integration notes for the top level are in
[doc/integration.rst](doc/integration.rst).

## Targets

Figures come from the closure pass of `runs/closure_pass.rst` unless the source column names another run: the RTL of
commit e44b654 and the flow of commits 74f88d0 and 78e4e92, run by make in `build/`, and `signoff run
signoff/shorebird_xpt.toml --record` on its final database (`runs/signoff.csv`).

| target | limit | measured | run and commit | state |
|---|---|---|---|---|
| throughput | at most 1.62 cycles per word | 1.6162 | signoff bench, closure pass, e44b654 | met |
| setup and hold uncertainty | 250 ps clk, 750 ps reg_clk, 50 ps hold | as the limits | signoff sdc, closure pass | met |
| port budgets | rx 3.75 ns, tx 3.3 ns, ref and test 4.2 ns, register port 12.5 ns | as the limits | signoff sdc, constrained, closure pass | met |
| outline | fixed, at most 8,840,000 um2 (goal), 1.4:1, long edges north and south | 3,506.40 by 2,506.14 um, 8,787,529 um2, 1.3991 | `make final-check`, signoff goals, closure pass | met |
| utilization after routing | 53% (52 to 54%) | 52.55% (3,060,093 um2 of cells) | `make final-check`, closure pass | met |
| keep-out | W/5 deep, H/4 tall, y 0.525 H to 0.775 H, free on every layer | x 0 to 701.28 um, y 1,315.44 to 1,942.92 um; blocked and empty after routing; free in the LEF on Metal1 to TopMetal2 | `make final-check`, `make views-check`, closure pass | met |
| supply taps | five TopMetal2 taps per rail | 3 north, 2 south per rail | `make final-check`, closure pass | met |
| cells | about 34,000 (estimate) | 92,649 synthesized at RAB_DEPTH 3 (25,772 flops); 134,187 placed after routing | `make cell-count`, closure pass | open |
| region density | 60% before the clock tree | 58.0% densest (north channel 2) | `build/pnr/reports/regions.rst`, closure pass | met |
| placed setup at slow | within about 5% of the period | +0.061 ns after timing repair | closure pass | met |
| global-route overflow | none before detailed routing | 239 on the placement, 229 after the tree, all over the macros | closure pass, `runs/closure_grt_capacity.rst` | open |
| detailed route | no violation | 0 after 8 rounds; 14 after the ECO's antenna round (12 Metal5 shorts over the macros of banks 0 and 6, 2 Metal2 spacing) | closure pass | open |
| clock arrival spread | at most 0.5 ns at slow | 3.049 to 4.825 ns (1.777 ns) after routing | `make clock-final`, closure pass | open |
| clock insertion | at most about 3.5 ns at slow | mean 3.613 ns | `make clock-final`, closure pass | open |
| SRAM clock advance | at least the macro's input hold (0.70 / 0.42 / 0.28 ns), no delay cell on an SRAM net | on the mean of each macro's registers 1.115 / 0.705 / 0.471 ns least at slow / typical / fast; 3 delay cells on bank 15's A_DIN | `make clock-final`, closure pass | open |
| port register skew | 0.5 ns with macros | 0.524 ns (one register of bank 15's tracker early) | signoff clocks, closure pass | open |
| clock nets | no clock net over the slew or capacitance limit | slowest clock pin 0.118 ns at slow, largest fanout 8 | `make clock-final`, signoff electrical, closure pass | met |
| timing, routed | setup and hold met in every mode and corner | setup -0.126 ns (slow, func and bist, 5 endpoints at one read side's `rd_row`); hold -0.013 ns (typical and fast, 2 packer endpoints) | signoff slack, closure pass | open |
| electrical | no slew, capacitance or fanout miss | 22 slew misses at slow (worst A_DIN[8] of bank 13, 0.680 ns against the macro's 0.595 ns), 1 capacitance miss (315.5 fF) | signoff electrical, closure pass | open |
| antennas | none | 3 nets (worst ratio 482 against 200) | signoff antenna, closure pass | open |
| routing, DRC, LVS | no marker, LVS clean | routing 11 markers and 6 shorts; DRC 21 spacing markers (19 M5.b, 2 M2.b); LVS 3 shorted groups of signal nets, no supply short (the VDD-to-VSS short of the previous pass is gone) | signoff routing, drc, lvs, closure pass | open |
| static IR drop | 2% per rail at 1.25 times peak power (1.6% at the workload) | 0.350% (4.19 mV) VDD, 0.359% (4.31 mV) VSS at the workload's 257.8 mW | signoff ir, closure pass | met |
| supply EM | 70% of the DC limit at 1.25 times peak power | EM PASS: every strap and via within 70% of the limit at 1.25 times the workload's 257.8 mW; worst 57.9% (VSS Metal5 strap of the macro grid under the north 5W/6 tap); segments on instance pins only are not judged (worst 76.5%) | `make em-check`, closure pass | met |
| BIST | passes on every macro | passes at RTL, in gate simulation of the final netlist (signoff gatesim), and on the final netlist with the kit's SRAM model (`make bist-kit`, all 16 banks; its stuck cell in bank 5 fails as it must) | signoff bench, gatesim, `make bist-kit`, closure pass | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 (survivors: the `lost` mutant, equivalent by `tests/proof/read_lost.sh`, and two scheduler mutants at the macro pins) | signoff mutants, closure pass | met |
| coverage | 90% of lines and branches | 99.39% lines, 98.58% branches | signoff coverage, closure pass | met |
| power | measured on the peak workload | 257.8 mW at typical (clock network 80.3 mW, macros 81.5 mW) | signoff power, closure pass | measured |
| hand-off views | LEF, Liberty, SPEF, netlist, SDC of each mode | built; the Liberty models' setup and hold at the inputs carry no derate (up to 211 ps below flat timing with the SDC's derates at slow); LEF and SDC checks pass | `make views`, `make views-check`, closure pass | open |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on the whole run: 22 checks pass; clocks failed on one port register (0.524 ns against 0.5 ns), which no pending row named at the time (the row is there now); open: routing, antenna, drc, lvs, slack, electrical | `runs/signoff.csv`, `signoff/pending` | open |

## Closed and open

Closed in the closure pass (`runs/closure_pass.rst`):

- The cause of the global-route overflow over the macros is found and recorded (`runs/closure_grt_capacity.rst`):
  the global router charges the turned macros' Metal4 obstruction stripes against Metal5, the only horizontal
  layer over a macro. With Metal5's adjustment removed, the overflow fell from 692 to 239 on the placement and from
  902 to 229 after the tree, and the detailed route ended with 0 violations (65 before).
- The outline is fixed (3,506.40 by 2,506.14 um) and utilization after routing is 52.55%.
- The clock is a designed structure (`flow/clock_structure.tcl`): gates at their registers, 13 branch drivers at
  the channel mouths and region centres, the tool's tree below each, a buffered trunk along the band, branches
  balanced to 0.09 ns, each SRAM tap on its own branch. No clock net breaks a limit; the gated clock net of 531 fF is
  gone. The routed `clk` spread fell from 3.540 to 1.777 ns at slow.
- The pop tick is registered in each bank slice and out lane (RTL change e44b654): the clock-gate enables that
  missed setup by 0.115 ns meet it.
- Each SRAM output register sits at its pin: no A_DOUT pin is over the macro's capacitance limit.
- The LEF abstract leaves the keep-out free on every layer; each mode's SDC is written resolved; the BIST of the
  final netlist passes with the kit's SRAM model.
- The proof that the read side's `lost` flag never rises is committed and runs in the own tests; the logic stays as
  a guard (specification, Alignment).

Open, each in `signoff/pending` or the own checks:

- Routing, DRC and LVS: the ECO's antenna round routed 266 diodes and 4 jumpers and left 14 violations over the
  macros of banks 0 and 3/6, in the tile columns where the global route still overflows (239 on the placement, 229
  after the tree). A second ECO round that routes the diodes' nets with the overflowing columns avoided is the next
  step.
- Antennas: 3 nets.
- Timing: setup -0.126 ns (5 endpoints of one read side's row address, from the reference's line counter across
  the die), hold -0.013 ns (2 endpoints), after the ECO's antenna round.
- Electrical: 22 slew misses at SRAM data inputs and 1 capacitance miss.
- Clock structure: spread 1.777 ns against 0.5 ns, mean insertion 3.613 ns against about 3.5 ns, a port register
  0.524 ns early, 3 delay cells on bank 15's A_DIN (first attempt; the tool does not balance the gated groups inside
  a branch).
- Views: the Liberty models' input setup and hold carry no derate (up to 211 ps at slow, `make views-check`).
- Size: 92,649 synthesized cells against the estimate of 34,000 (specification, Size).

Release 1.0 is not made: the layout is not closed, and `signoff run --release` would fail on every open item.


## Building

`build/` holds every result and is not committed. A stage is redone when the content of its inputs changes, not
their dates: each database has a stamp of its inputs' checksums beside it (`*.inputs`).

| command | builds |
|---|---|
| `make` | synthesis, floorplan, grid and placement (`build/synth`, `build/pnr`) |
| `make cts`, `make build/back/grt.odb`, `make route`, `make eco` | scan and clock tree, global route with repair and antenna cells, detailed route, the ECO stage (`build/back`) |
| `make finish` | fill, the final database and the GDS streamed by KLayout (`build/final`) |
| `make views` | the hand-off views in `build/views`: LEF abstract with the keep-out free, netlist, SPEF and Liberty of slow, typical and fast (one session a corner), resolved SDC of func, shift and bist |
| `make views-check` | the LEF keep-out check, the SDC check and each corner's Liberty model against flat timing (1 ps), with a moved arc that must fail |
| `make signoff` | every stage above, `signoff run signoff/shorebird_xpt.toml`, then the own checks of the final layout: floorplan targets and region table, clock latency and skew (`clock-final`), current density (`em-check`), drop maps, scan flush and its broken copy, the drop analysis's feed points, the BIST of the final netlist with the kit's SRAM model and its stuck cell, and the views' checks |
| `make doc-tables` | the generated tables of the documents (pins, scan chains, exceptions by mode, cell sources) from the build |

The thread counts are pinned on the command line (`PNR_THREADS`, `BACK_THREADS`); a stage repeats exactly at the
same count.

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
  the flow works round it with Metal5's adjustment at 0, and 229 units of overflow remain over the macros.
- The ECO's antenna round repeats the router's first passes and leaves shorts where the global route overflows.
- The build of the closure pass (`build/`, in `/var/cache`) predates one comment correction in `flow/config.tcl`
  (the outline's area), which is part of the stamp of every stage after synthesis: `make` redoes those stages from that build.

The last clean-clone run of `.ci/run` written down here passed on commit 05aea33 (1,652 s), before the closure
pass's records; the commits after it change the documents, the records, the pending list, `scripts/cell_sources.py`
(the clock structure's cell names) and a comment of `flow/config.tcl`.
