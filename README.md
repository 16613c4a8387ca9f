# Shorebird-XPT

Shorebird-XPT is a 32-input, 16-output clean-switch HD-SDI crosspoint slice in IHP SG13G2 at a 120 MHz core clock.
Each input's 20-bit words (SMPTE 292) pass a timing tracker and are stored three to a row in a delay ring of 16
single-port SRAM macros (RM_IHPSG13_1P_512x64_c2_bm_bist, two inputs a bank). Every locked input within 700 words of
the house reference is read back aligned to it, and a 32-to-16 word crossbar feeds the outputs. Each output swaps
from its shadow map to its active map at the switch point of its own switch line. Memory BIST runs March C- on all
banks through their BIST ports, and a request/acknowledge register port on its own 40 MHz clock writes the maps and
reads the status.

![Routed layout](runs/frozen_layout.png)

The routed layout (Metal1 to Metal5; the SRAM macros in yellow, the keep-out on the west edge) after the ECO stage,
from the full pass on the frozen RTL, `runs/back_frozen.rst`. It is not signed off.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst).

## Targets

Figures come from the run records that the source column names; each record names its run and flow. The routed
figures come from the full pass of `runs/back_frozen.rst`: the RTL of commit 678fe05, the flow of commit 82e9192,
and `signoff run` with the configuration of commit cc17bfd (`runs/signoff.csv`). The last clean-clone run of
`.ci/run` passed its three lanes in 1,077 s on commit cc17bfd; the commits after it are listed in the last section.

| target | limit | measured | source | state |
|---|---|---|---|---|
| throughput | at most 1.62 cycles per word | 1.6162 | bench `test=workload` | met |
| setup and hold uncertainty | 250 ps clk, 750 ps reg_clk, 50 ps hold | as the limits | `signoff --early`, sdc | met |
| port budgets | rx 3.75 ns, tx 3.3 ns, ref and test 4.2 ns, register port 12.5 ns | as the limits | signoff sdc, constrained | met |
| outline | 1.4:1, long edges north and south | 3,239.52 by 2,317.14 um, 1.3981 | `scripts/check_floorplan.py`, `runs/back_frozen.rst` | met |
| utilization | 53% | 52.92% at the floorplan; 66.78% after routing (3,082,432 um2 of cells), which needs an outline of 3,506 by 2,504 um for 53% | `make final-check`, `runs/back_frozen.rst` | open |
| keep-out | W/5 deep, H/4 tall, y 0.525 H to 0.775 H, every layer | x 0 to 648.00 um, y 1,213.38 to 1,799.28 um; after routing, wires of 12 nets inside its north-east corner | `make final-check` | open |
| supply taps | five TopMetal2 taps per rail | 3 north, 2 south per rail | same | met |
| cells | about 34,000 (estimate) | 92,617 synthesized at RAB_DEPTH 3 (25,740 flops); 134,943 placed after routing | `runs/back_frozen.rst`, signoff size | open |
| placed setup at slow corner | within about 5% of the period (-0.42 ns), func and bist | +0.064 ns in func after timing repair | `runs/back_frozen.rst` | met |
| region density | about 60% before the clock tree | 9 of 14 regions over 60%, densest 64.7% (north channels 1 and 2); all rows 60.2% | `runs/back_frozen.rst` | open |
| global-route overflow at placement | none before detailed routing | 3,100 (5 rip-up rounds) | `runs/back_frozen.rst` | open |
| pin access to the turned macros | every pin reached | 5,536 of 5,536, no marker | `runs/placement_first.rst` | met |
| global route before detailed routing | no overflow, timing nearly met | overflow 7,023 after 10 rounds; after repair and 1,397 antenna cells setup -0.093 ns (slow), hold -0.721 ns (fast, one scan connection) | `runs/back_frozen.rst` | open |
| detailed route | no violation | 3,816 after 9 rounds; 3,743 after the ECO's 4 rounds | `runs/back_frozen.rst` | open |
| static IR drop | 2% per rail at 1.25 times peak power (1.6% at the workload) | 0.477% VDD (5.73 mV), 0.385% VSS (4.62 mV) at the workload's 263.2 mW | signoff ir, `runs/back_frozen.rst`, `runs/frozen_ir_VDD.png`, `runs/frozen_ir_VSS.png` | met |
| supply EM | 70% of the DC limit at 1.25 times peak power | EM PASS: every strap and via within 70% of the limit at 1.25 times the workload's 263.2 mW; worst 44.6% (VSS Via4 under the north 5W/6 tap) | `make em-check`, `runs/back_frozen.rst` | met |
| BIST | passes on every macro | passes at RTL and in gate simulation of the final netlist (signoff gatesim); the fault run finds a bridge between two bits that only the checkerboard sees | signoff bench, gatesim | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | signoff mutants | met |
| coverage | 90% of lines and branches | 99.38% lines, 98.56% branches | signoff coverage | met |
| clock tree | SRAM clocks early by about 0.8 ns at the slow corner; hold met at every corner | SRAM advance 0.717 / 0.816 / 0.887 ns (min / mean / max) at slow, 0.312 / 0.344 / 0.377 ns at fast; clk latency 2.746 to 4.783 ns at slow (skew 2.037 ns); hold -0.014 ns at fast at one SRAM input | `make clock-final`, signoff slack | open |
| timing, routed | setup and hold met in every mode and corner | setup -0.074 ns (slow, func and bist, 5 endpoints); hold -0.014 ns (fast) and -0.011 ns (typical), 1 endpoint; shift mode met | signoff slack, `runs/back_frozen.rst` | open |
| power | measured on the peak workload | 263.2 mW at typical (macros 81.5 mW, clock 84.9 mW) | signoff power | measured |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 19 checks pass; open: routing, antenna, drc, lvs, slack, electrical; failed: clocks (port-register skew), and power, ir and parasitics only on pending rows that they no longer need | `runs/back_frozen.rst`, `runs/signoff.csv`, `signoff/pending` | open |

## Test command

    bash .ci/run

CI runs it on a clean clone. It runs the sign-off checks that need no layout (lock, design, bench, mutants), the
project's own tests, synthesis with `signoff run --early` on the netlist, and the flow through global placement
with the floorplan checks and `signoff run --early` on the placed database. Its last line is `N passed, N failed`.

## Tools

The project needs these tools on PATH, as this machine provides them:

- `signoff`, the project's sign-off command. Only its `SIGNOFF PASS` counts as signed off.
- Yosys (with read_slang), OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, SymbiYosys, KLayout, Python 3.
- The IHP SG13G2 kit at `$PDK_ROOT/ihp-sg13g2` and the ORFS platform files at `$FLOW_HOME/platforms/ihp-sg13g2`.

`build/` holds every result and is not committed. `make` rebuilds through placement from the committed files;
`make signoff` builds every stage to the GDS and the views, runs `signoff run` and then the own checks of the final
layout (floorplan targets, region table, clock latency and skew, current density, drop maps, scan flush and its
broken copy, feed points). A stage is redone when the content of its inputs changes, not their dates: each database has a
stamp of its inputs' checksums beside it (`*.inputs`).

## State

**RTL freeze.** The RTL of commit 678fe05 is frozen. Its last change registers the BIST `hold` and
`records_clear` signals once in each bank slice, since the worst setup path of the first routed run (-1.092 ns at
slow, `runs/signoff_first.rst`) ran from the BIST controller's hold flop across the die into the read sides' row
logic; the BIST entry is one cycle longer for it (a run takes 10,251 cycles, `doc/interface.rst`). Any later RTL
change needs a reason from a report, a review or a failing test.

The RTL, the specification, the model and the bench are complete at full size: 32 trackers and packers, 16
schedulers and SRAM banks, 32 read sides at RAB_DEPTH 3, 4 crossbar groups, 16 out lanes, the BIST and the register
port. The bench's nine runs (one with a bridge fault in one macro, through the project's macro model
`tb/sram_model.sv`), coverage and mutants pass. The own tests (`tests/run_own.sh`: unit benches, the scheduling
proof, RAB_DEPTH 4 and 5, the four-state check, the own scripts' cases) pass. Review findings R1, R2, R4 to R7 and
C1 to C4 are closed by tests (`doc/design_review.rst`). R8 (SRAM input hold) is met by the SRAM clock advance at
every SRAM input but one: A_DIN[54] of bank 13 misses by 0.014 ns at fast.

Every stage of the flow ran on the frozen RTL (`runs/back_frozen.rst`): synthesis, floorplan, grid, placement, scan
(16 chains, 25,740 flops), clock tree, global route with repair and antenna cells, detailed route, the ECO stage
(timing repair on extracted parasitics and the edited nets routed again), fill, GDS and the hand-off views. On its
final database `signoff run` passes lock, design, size, bench, coverage, mutants, gatesim (every bench run on the
final netlist, BIST on all 16 macros included), structure, equiv, rtl, crossings, sdc, constrained, exceptions,
placement, macros, grid, corners and goals, and power and ir measure 263.2 mW and 0.477% drop. The scan flush of all
16 chains passes on the final netlist, and its broken copy fails (`make scan-flush`, `make scan-flush-broken`).

The block is not signed off. Open, each in `signoff/pending`:

- Routing: 3,743 detailed-route violations after the ECO, mostly Metal4 and Metal5 shorts where routes cross the
  north macros' lower halves and the keep-out's north-east corner, where the global route overflows (7,023 after
  the clock tree). LVS finds 25 shorts, DRC 317 spacing markers at the same places.
- Antennas: 170 nets after detailed route; antenna cells are placed at global route only.
- Timing: setup -0.074 ns at slow (5 endpoints), hold -0.014 ns at fast at one SRAM input; 94 slew and 110
  capacitance misses at slow, which the ECO stage does not repair; skew at one scan port register 1.185 ns against
  0.5 ns.
- Size: 92,617 cells against the estimate of 34,000; the cells fill 66.78% of the free core after routing, and 53%
  needs an outline of 3,506 by 2,504 um; nine regions over 60% after placement.
- The final database's macros are PLACED, not FIRM, after the ECO's legalization; `flow/eco.tcl` restores the
  status since commit 7be83fa, which has not been run.

Weaknesses found and not fixed:

- Mutants 9 and 110 (`bank_sched.sv` lines 54 and 38) change only the order and count of accesses at the macro
  pins; the unit bench `tests/unit/read/tb_bank_sched` kills both, but the sign-off bench cannot see the macro pins.
  Mutant 109 (`read_side.sv` line 407) is equivalent: a k-induction proof on a copy of `read_side` with its clock
  gates turned into enables shows that the `lost` flag never rises, so its logic serves no function; the proof
  and the copy are not in the repository. Removing that logic is an RTL change for after this freeze.
- The global-route estimates read 0.71 times the extracted capacitance on nets over 300 um (Metal5 0.086 against a
  fitted 0.190 fF/um at slow); the ECO stage fits the layer capacitances for its own repair, but placement and the
  global route stage still repair on the platform's values.

## Commits after the last CI run

The last clean-clone run of `.ci/run` passed on commit cc17bfd. After it: 7be83fa (`flow/eco.tcl`: cells locked for
the legalization keep their status; not run by CI, which ends at global placement), and the records, the pending
list and this README of the full pass.
