# Shorebird-XPT

Shorebird-XPT is a 32-input, 16-output clean-switch HD-SDI crosspoint slice in IHP SG13G2 at a 120 MHz core clock.
Each input's 20-bit words (SMPTE 292) pass a timing tracker and are stored three to a row in a delay ring of 16
single-port SRAM macros (RM_IHPSG13_1P_512x64_c2_bm_bist, two inputs a bank). Every locked input within 700 words of
the house reference is read back aligned to it, and a 32-to-16 word crossbar feeds the outputs. Each output swaps
from its shadow map to its active map at the switch point of its own switch line. Memory BIST runs March C- on all
banks through their BIST ports, and a request/acknowledge register port on its own 40 MHz clock writes the maps and
reads the status.

![Routed layout](runs/routed_layout.png)

The routed layout (Metal1 to Metal5; the SRAM macros in yellow, the keep-out on the west edge) from the first
whole run of the flow, `runs/back_routed.rst`, streamed to GDS before any ECO. It is not signed off.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst).

## Targets

Figures come from the run records that the source column names; each record names its run and flow. The last
clean-clone run of `.ci/run` (function lane, own tests, synthesis, floorplan and global placement) passed its three
lanes in 687 s on commit 1861421; the commits after it change only documents and run records. The routed figures come from the
flow as `runs/back_routed.rst` names it (scan stage before commit 1ff9e4a, ECO stage of commit a70916a).

| target | limit | measured | source | state |
|---|---|---|---|---|
| throughput | at most 1.62 cycles per word | 1.6162 | bench `test=workload` | met |
| setup and hold uncertainty | 250 ps clk, 750 ps reg_clk, 50 ps hold | as the limits | `signoff --early`, sdc | met |
| port budgets | rx 3.75 ns, tx 3.3 ns, ref and test 4.2 ns, register port 12.5 ns | as the limits | `signoff --early`, sdc | met |
| outline | 1.4:1, long edges north and south | 3,242.88 by 2,317.14 um, 1.3995 | `runs/placement_repaired.rst` (floorplan report) | met |
| utilization | 53% | 53.01% at the floorplan; 66.99% after routing, which needs an outline of 3,512 by 2,508 um for 53% | `scripts/check_floorplan.py`, `runs/back_routed.rst` | open |
| keep-out | W/5 deep, H/4 tall, y 0.525 H to 0.775 H, every layer | x 0 to 648.96 um, y 1,213.38 to 1,799.28 um; after routing, wires of 27 nets inside its north-east corner | `scripts/check_floorplan.py` on the grid and the routed database | open |
| supply taps | five TopMetal2 taps per rail | 3 north, 2 south per rail | same | met |
| cells | about 34,000 (estimate) | 93,693 synthesized at RAB_DEPTH 3 (25,708 flops); 136,624 routed | `scripts/cell_count.py`, `runs/placement_repaired.rst`, `runs/back_routed.rst` | open |
| placed setup at slow corner | within about 5% of the period (-0.42 ns), func and bist | +0.026 ns in func after timing repair | `runs/placement_keepout_channel.rst` | met |
| region density | about 60% before the clock tree | 9 of 14 regions over 60%, densest 66.9% (south channel 1); all rows 60.3% | `runs/placement_keepout_channel.rst` | open |
| global-route overflow at placement | none before detailed routing | 2,811 (5 rip-up rounds, clock left out) with the signal layers' default vias marked; 10,818 without | `runs/grt_default_vias.rst` | open |
| pin access to the turned macros | every pin reached | 5,536 of 5,536, no marker | `runs/placement_first.rst` | met |
| global route before detailed routing | no overflow, timing nearly met | overflow 8,983 after 10 rounds; after repair setup +0.090 ns (slow), hold +0.120 ns (slow) and +0.007 ns (fast); after 1,471 antenna cells setup -0.144 ns, hold -0.126 ns (fast) | `runs/back_routed.rst` | open |
| detailed route | no violation | 5,753 after 9 rounds, 10,824 after the antenna round and its second route | `runs/back_routed.rst` | open |
| static IR drop | 2% per rail at 1.25 times peak power (1.6% at the workload) | signoff's ir did not run (parasitics not read, see below); on the placed cells the own analysis reads 0.781% VDD, 0.917% VSS at an assumed 639.4 mW | `runs/signoff_first.rst`, `runs/grid_ir.rst` | open |
| supply EM | 70% of the DC limit at 1.25 times peak power | not checked on sign-off's currents, since its ir check did not run; the own estimate on the placed grid: 19 segments over 70%, worst 91.9% (Metal5 strap at the supply point of SRAM g_slice[12]) at 1.25 times an assumed 622.4 mW | `scripts/em_check.py`, `runs/grid_ir.rst` | open |
| BIST | passes on every macro | passes at RTL and in gate simulation of the routed netlist (signoff gatesim) | `runs/signoff_first.rst` | met on the routed netlist before ECO |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | signoff mutants | met |
| coverage | 90% of lines and branches | 99.1% lines, 98.3% branches | signoff coverage | met |
| clock tree | SRAM clocks early by about 0.8 ns at the slow corner; hold met at every corner | routed and extracted: SRAM advance 0.812 / 0.901 / 1.015 ns (min / mean / max) at slow, 0.355 / 0.385 / 0.447 ns at fast; clk latency 2.846 to 4.511 ns at slow (skew 1.666 ns); hold -0.167 ns at fast before ECO | `runs/signoff_first.rst`, `make clock-final` | open |
| timing, routed | setup and hold met in every mode and corner | setup -1.092 ns (slow, func and bist, 279 endpoints), hold -0.167 ns (fast, 22 endpoints) before ECO | `runs/signoff_first.rst` | open |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on the routed database before ECO: 10 checks pass; 11 failed only on stale rows of the previous pending list (now replaced); open: routing, antenna, power, ir, drc, lvs, parasitics, slack, electrical | `runs/signoff_first.rst`, `runs/signoff.csv`, `signoff/pending` | open |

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
layout (floorplan targets, region table, clock latency and skew, current density, scan flush and its broken copy,
feed points). It stops at the ECO stage for now (`signoff/pending`, row `eco_stage`).

## State

The RTL, the specification, the model and the bench are complete at full size: 32 trackers and packers, 16
schedulers and SRAM banks, 32 read sides at RAB_DEPTH 3, 4 crossbar groups, 16 out lanes, the BIST and the register
port. The bench's eight runs, coverage and mutants pass. The own tests (`tests/run_own.sh`: unit benches, the
scheduling proof, RAB_DEPTH 4 and 5, the four-state check, the EM check's cases) pass. The constraints of all three
modes pass `signoff --early` on the netlist and on the global placement. Review findings R1, R2, R4 to R7 and C1 to
C4 are closed by tests (`doc/design_review.rst`); R8 (SRAM input hold) is met on the routed database by the SRAM clock
advance: the worst SRAM input hold slack is +0.107 ns at slow and +0.004 ns at fast (A_DIN[2] of bank 1, signoff's
timing tables of `runs/signoff_first.rst`).

The flow has run every stage once, on the placement of `runs/placement_keepout_channel.rst`: scan (16 chains),
clock tree, global route with repair and antenna cells, detailed route, fill, GDS and the hand-off views
(`runs/back_routed.rst`). The global router had halved Metal5 over the macros, because it took TopVia1 as Metal5's
default via; marking the signal layers' own default vias cut the placement's overflow from 10,818 to 2,811 and the
clock-tree database's from 20,375 to 8,983 (`runs/grt_default_vias.rst`). The first whole `signoff run` took the
routed database before any ECO (`runs/signoff_first.rst`, `runs/signoff.csv`). On that netlist, structure,
equivalence, crossings, gate simulation (every bench run, BIST on all 16 macros included), placement, macros, grid,
corners and clocks pass, and the scan flush of all 16 chains passes (`tests/own/scan_flush`).

The block is not signed off. Open, each in `signoff/pending`:

- Detailed routing leaves 10,824 violations (5,753 before the antenna round, whose second route nearly doubled
  them), mostly Metal4 and Metal5 shorts against the supply at the north macros' lower edges and over the macros,
  and wires on the keep-out's north-east corner, where the global route still overflows. LVS finds 18 shorts.
- The ECO stage (`flow/eco.tcl`) stops in setup repair with RSZ-0074 and writes no database, so `make signoff`
  stops there. Before it: setup -1.092 ns at slow (the BIST controller's hold signal across the die into the read
  sides' row logic), hold -0.167 ns at fast (scan connections between flops under different clock gates), and slew
  and capacitance misses on long routed wires.
- power and ir did not run: sign-off did not find the scan stage's bracketed port-buffer names in its parasitics.
  The scan stage names them without brackets since commit 1ff9e4a; that change has not been routed yet. The EM
  check on sign-off's currents waits for ir.
- 4 antenna violations; the cells fill 66.99% of the free core after routing, and 53% would need an outline of
  3,512 by 2,508 um; 93,693 synthesized cells against the estimate of 34,000; nine regions over 60% after placement.
- The RTL is not frozen. The setup miss above asks for one RTL change (the BIST hold signal registered in each bank
  slice, as A_BIST_EN already is), which has not been made.
