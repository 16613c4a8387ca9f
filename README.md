# Shorebird-XPT

Shorebird-XPT is a 32-input, 16-output clean-switch HD-SDI crosspoint slice in IHP SG13G2 at a 120 MHz core clock.
Each input's 20-bit words (SMPTE 292) pass a timing tracker and are stored three to a row in a delay ring of 16
single-port SRAM macros (RM_IHPSG13_1P_512x64_c2_bm_bist, two inputs a bank). Every locked input within 700 words of
the house reference is read back aligned to it, and a 32-to-16 word crossbar feeds the outputs. Each output swaps
from its shadow map to its active map at the switch point of its own switch line. Memory BIST runs March C- on all
banks through their BIST ports, and a request/acknowledge register port on its own 40 MHz clock writes the maps and
reads the status.

![Routed layout](runs/outline_layout.png)

The routed layout (Metal1 to Metal5; the SRAM macros in yellow, the keep-out on the west edge) after the ECO stage,
from the full pass on the outline sized for the routed cells, `runs/back_outline.rst`. It is not signed off.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst).

## Targets

Figures come from the run records that the source column names; each record names its run and flow. The routed
figures come from the full pass of `runs/back_outline.rst`: the RTL of commit 678fe05, the flow of commit e11ba99,
and `signoff run` with the configuration of commit e11ba99 and the feed points of the present die
(`runs/signoff.csv`). The last clean-clone run of `.ci/run` passed its three lanes in 1,705 s on commit a37045d;
the commits after it are listed in the last section.

| target | limit | measured | source | state |
|---|---|---|---|---|
| throughput | at most 1.62 cycles per word | 1.6162 | bench `test=workload` | met |
| setup and hold uncertainty | 250 ps clk, 750 ps reg_clk, 50 ps hold | as the limits | `signoff --early`, sdc | met |
| port budgets | rx 3.75 ns, tx 3.3 ns, ref and test 4.2 ns, register port 12.5 ns | as the limits | signoff sdc, constrained | met |
| outline | 1.4:1, long edges north and south | 3,506.40 by 2,506.14 um, 1.3991 | `scripts/check_floorplan.py`, `runs/back_outline.rst` | met |
| utilization | 53% | 53.47% after routing (3,113,572 um2 of cells); 41.91% at the floorplan, which is sized for a cell growth of 1.263 | `make final-check`, `runs/back_outline.rst` | met |
| keep-out | W/5 deep, H/4 tall, y 0.525 H to 0.775 H, every layer | x 0 to 701.28 um, y 1,315.44 to 1,942.92 um; blocked and empty after routing | `make final-check` | met |
| supply taps | five TopMetal2 taps per rail | 3 north, 2 south per rail | same | met |
| cells | about 34,000 (estimate) | 92,617 synthesized at RAB_DEPTH 3 (25,740 flops); 136,649 placed after routing | `runs/back_outline.rst` | open |
| placed setup at slow corner | within about 5% of the period (-0.42 ns), func and bist | +0.017 ns in func after timing repair | `runs/back_outline.rst` | met |
| region density | about 60% before the clock tree | 58.1% densest (south channel 2), none over 60%; after routing 8 of 14 over 60% (densest south channel 1, 68.3%) | `runs/back_outline.rst` | met |
| global-route overflow at placement | none before detailed routing | 692 (5 rip-up rounds), 99.0% over the south macros | `runs/back_outline.rst` | open |
| pin access to the turned macros | every pin reached | 5,536 of 5,536, no marker | `runs/placement_first.rst` | met |
| global route before detailed routing | no overflow, timing nearly met | overflow 902 after 10 rounds; after repair and 1,332 antenna cells setup +0.060 ns (slow), hold -0.549 ns (slow, at one SRAM input) | `runs/back_outline.rst` | open |
| detailed route | no violation | 65 after 8 rounds; 133 after the ECO's routes and its antenna round | `runs/back_outline.rst` | open |
| static IR drop | 2% per rail at 1.25 times peak power (1.6% at the workload) | 0.425% (5.10 mV) VDD, 0.406% (4.87 mV) VSS at the workload's 268.1 mW | signoff ir (`--only power,ir` on the present die's taps), `runs/back_outline.rst`, `runs/outline_ir_VDD.png`, `runs/outline_ir_VSS.png` | met |
| supply EM | 70% of the DC limit at 1.25 times peak power | EM PASS: every strap and via within 70% of the limit at 1.25 times the workload's 268.1 mW; worst 60.1% (VSS Metal5 strap of the macro grid under the north 5W/6 tap) | `make em-check`, `runs/back_outline.rst` | met |
| BIST | passes on every macro | passes at RTL and in gate simulation of the final netlist (signoff gatesim); the fault run finds a bridge between two bits that only the checkerboard sees | signoff bench, gatesim | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | signoff mutants | met |
| coverage | 90% of lines and branches | 99.38% lines, 98.56% branches | signoff coverage | met |
| clock tree | SRAM clocks early by about 0.8 ns at the slow corner; hold met at every corner | SRAM advance 0.194 / 0.862 / 1.010 ns (min / mean / max) at slow; bank 14's clock is fed by a leaf of the tree and is 0.194 ns early at slow and 0.026 ns late at fast, and delay cells hold its inputs; hold -0.004 ns at fast at one scan input | `make clock-final`, signoff slack | open |
| timing, routed | setup and hold met in every mode and corner | setup -0.115 ns (slow, func and bist, 2 clock-gate enables of out lanes 12 and 14); hold -0.004 ns (fast, 1 scan input); 51 slew and 23 capacitance misses at slow | signoff slack and electrical, `runs/back_outline.rst` | open |
| power | measured on the peak workload | 268.1 mW at typical | signoff power | measured |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on the whole run: 21 checks pass; open: routing, antenna, drc, lvs, slack, electrical; failed: ir, on feed points of the old die (run again on the present die's taps: PASS), and clocks, only on a pending row that it no longer needs (its 24 items pass) | `runs/back_outline.rst`, `runs/signoff.csv`, `signoff/pending` | open |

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
C1 to C4 are closed by tests (`doc/design_review.rst`). R8 (SRAM input hold) is met at every SRAM input in
`runs/back_outline.rst`: the SRAM clock advance covers 15 banks, and delay cells cover bank 14, whose clock is fed by
a leaf of the tree.

The outline is sized for the routed cells: the floorplan multiplies the synthesized cell area by the growth that
the full pass of `runs/back_frozen.rst` measured (1.263), so that the routed cells fill 53% (53.47% measured). Every
stage of the flow ran on the frozen RTL on this outline (`runs/back_outline.rst`): synthesis, floorplan, grid,
placement, scan (16 chains, 25,740 flops), clock tree, global route with repair and antenna cells, detailed route,
the ECO stage (slew, capacitance and timing repair on extracted parasitics, the edited nets routed again, one
antenna round), fill, GDS and the hand-off views. On its final database `signoff run` passes
lock, design, size, bench, coverage, mutants, gatesim (every bench run on the final netlist, BIST on all 16 macros included), structure, equiv, rtl, crossings, sdc, constrained, exceptions, placement, macros, grid, corners, parasitics, clocks (its 24 items; it failed only on a pending row that it no longer needs), power (268.1 mW) and goals. Its ir failed on feed points of the old die, which `signoff/shorebird_xpt.toml` still held; with the present die's taps (`make power-sources`) `signoff run --only power,ir` passes at 0.425% (VDD) and 0.406% (VSS). The scan flush of all 16 chains passes on the final netlist, and its broken copy fails (`make
scan-flush`, `make scan-flush-broken`). Against the frozen outline (`runs/back_frozen.rst`) the global route's
overflow fell from 7,023 to 902, the detailed route's violations from 3,743 to 133, the antenna nets from 170 to
6, the routing spacing markers of DRC from 317 to 26, and the LVS shorts from 25 to 6.

The block is not signed off. Open, each in `signoff/pending`:

- Routing: 133 detailed-route violations after the ECO; the checker finds 63 markers and 16 shorts, at the edges of
  the north macros of banks 9, 12 and 13 and of the south macros of banks 10, 11 and 14, where the global route
  overflows (692 at placement, 902 after the clock tree). LVS finds 6 shorts (one joins VDD and VSS through a signal
  net), DRC 26 spacing markers at the same places.
- Antennas: 6 nets after the ECO's antenna round (worst ratio 292 against 200).
- Timing: setup -0.115 ns at slow at the enables of two out lanes' active-map clock gates; hold -0.004 ns at fast at
  one scan input; 51 slew and 23 capacitance misses at slow, the worst on one gated clock net of bank slice 11's
  packer (531 fF against 300 fF).
- Size: 92,617 cells against the estimate of 34,000; after routing 8 of 14 regions are over 60% (the plan's limit
  holds before the clock tree, where it is met).

Weaknesses found and not fixed:

- Mutants 9 and 110 (`bank_sched.sv` lines 54 and 38) change only the order and count of accesses at the macro
  pins; the unit bench `tests/unit/read/tb_bank_sched` kills both, but the sign-off bench cannot see the macro pins.
  Mutant 109 (`read_side.sv` line 407) is equivalent: a k-induction proof on a copy of `read_side` with its clock
  gates turned into enables shows that the `lost` flag never rises, so its logic serves no function; the proof
  and the copy are not in the repository. Removing that logic is an RTL change for after this freeze.
- The clock tree is built on placement estimates. On global-route parasitics bank 14's SRAM clock, which hangs on a
  leaf buffer of the tree, lost 0.6 ns of its advance; hold repair then adds delay cells on that bank's inputs.
- The global route overflows in single tile columns over the south macros near their pin edges, where the router
  gives Metal5 0 to 3 tracks a tile; probes without the grid's TopMetal1 or Metal5 shapes overflowed as much, and the
  cause was not found (`runs/back_outline.rst`).

## Commits after the last CI run

The last clean-clone run of `.ci/run` passed on commit a37045d (the drop analysis's feed points for the present die
and the first records of this pass; the flow changes of the pass are in commit e11ba99, whose own clean-clone run
passed in 1,523 s). After it: the records of the ECO, the sign-off run and the own checks, the pending list, the
recorded figures and this README.
