# Shorebird-XPT

Shorebird-XPT is a 32-input, 16-output clean-switch HD-SDI crosspoint slice in IHP SG13G2 at a 120 MHz core clock.
Each input's 20-bit words (SMPTE 292) pass a timing tracker and are stored three to a row in a delay ring of 16
single-port SRAM macros (RM_IHPSG13_1P_512x64_c2_bm_bist, two inputs a bank). Every locked input within 700 words of
the house reference is read back aligned to it, and a 32-to-16 word crossbar feeds the outputs. Each output swaps
from its shadow map to its active map at the switch point of its own switch line. Memory BIST runs March C- on all
banks through their BIST ports, and a request/acknowledge register port on its own 40 MHz clock writes the maps and
reads the status.

![Placed cells by region](runs/placement_keepout_channel.png)

Placed cells coloured by the region that the plan gives them (yellow corner, blue north channels, green south
channels, violet read sides, orange control, grey cells added by placement), from the placement of
``runs/placement_keepout_channel.rst`` (flow and RTL of the commit that adds that record).

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst).

## Targets

Figures come from the run records that the source column names; each record names its run and flow. The last
clean-clone run of `.ci/run` (function lane, own tests, synthesis, floorplan and global placement) passed its three
lanes in 676 s on commit 5bdd0ca; later commits change only documents and run records. Figures from development runs name the run record in `runs/`.

| target | limit | measured | source | state |
|---|---|---|---|---|
| throughput | at most 1.62 cycles per word | 1.6162 | bench `test=workload` | met |
| setup and hold uncertainty | 250 ps clk, 750 ps reg_clk, 50 ps hold | as the limits | `signoff --early`, sdc | met |
| port budgets | rx 3.75 ns, tx 3.3 ns, ref and test 4.2 ns, register port 12.5 ns | as the limits | `signoff --early`, sdc | met |
| outline | 1.4:1, long edges north and south | 3,242.88 by 2,317.14 um, 1.3995 | `runs/placement_repaired.rst` (floorplan report) | met |
| utilization | 53% | 53.01% | same | met |
| keep-out | W/5 deep, H/4 tall, y 0.525 H to 0.775 H, every layer | x 0 to 648.96 um, y 1,213.38 to 1,799.28 um, blocked and empty | `scripts/check_floorplan.py` on the grid database | met |
| supply taps | five TopMetal2 taps per rail | 3 north, 2 south per rail | same | met |
| cells | about 34,000 (estimate) | 93,693 synthesized at RAB_DEPTH 3 (25,708 flops) | `scripts/cell_count.py`, `runs/placement_repaired.rst` | open |
| placed setup at slow corner | within about 5% of the period (-0.42 ns), func and bist | +0.026 ns in func after timing repair (`runs/placement_keepout_channel.rst`); -0.155 ns in func and in bist on the placement without the keep-out channel (`runs/placement_repaired.rst`) | as named | met |
| region density | about 60% before the clock tree | 9 of 14 regions over 60%, densest 66.9% (south channel 1); all rows 60.3% | `runs/placement_keepout_channel.rst` | open |
| global-route overflow at placement | none before detailed routing | 10,963 (5 rip-up rounds, clock left out), 80% over the macros | `runs/placement_keepout_channel.rst` | open |
| pin access to the turned macros | every pin reached | 5,536 of 5,536, no marker | `runs/placement_first.rst` | met |
| static IR drop | 2% per rail at 1.25 times peak power (1.6% at the workload) | on the placed cells: 0.781% VDD, 0.917% VSS at an assumed 639.4 mW (own analysis; signoff's not yet run) | `runs/placement_keepout_channel.rst`, `runs/grid_ir.rst` | open until signoff's ir check |
| supply EM | 70% of the DC limit at 1.25 times peak power | 19 segments over 70%, worst 91.9% (Metal5 strap at the supply point of SRAM g_slice[12]), at 1.25 times an assumed 622.4 mW | `scripts/em_check.py`, `runs/grid_ir.rst` | open |
| BIST | passes on every macro | passes at RTL | bench `test=bist` | open on the final netlist |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | signoff mutants | met |
| coverage | 90% of lines and branches | 99.1% lines, 98.3% branches | signoff coverage | met |
| clock tree | SRAM clocks early by about 0.8 ns at the slow corner; hold met at every corner | SRAM advance 0.703 / 0.786 / 0.926 ns (min / mean / max, slow, `runs/back_unfenced_placement.rst`); hold after the tree +0.102 ns slow, -0.006 ns fast on one endpoint (placement parasitics) | `runs/placement_keepout_channel.rst` | open until routed |
| global route before detailed routing | no overflow, timing nearly met | overflow 20,375 after 10 rounds, 73.5% over the macros; after repair and antenna cells: setup -0.606 ns (slow), hold -0.076 ns (slow) and -0.284 ns (fast) | `runs/placement_keepout_channel.rst` | open |
| sign-off | SIGNOFF PASS | not run in full; no routed database | `signoff/pending`, `runs/back_main.rst` | open |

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
`make signoff` runs every check.

## State

The RTL, the specification, the model and the bench are complete at full size: 32 trackers and packers, 16
schedulers and SRAM banks, 32 read sides at RAB_DEPTH 3, 4 crossbar groups, 16 out lanes, the BIST and the register
port. The bench's eight runs, coverage and mutants pass. The own tests (`tests/run_own.sh`: unit benches, the
scheduling proof, RAB_DEPTH 4 and 5, the four-state check, the EM check's cases) pass. The constraints of all three
modes pass `signoff --early` on the netlist and on the global placement. The placement with timing repair meets setup at
the slow corner (+0.026 ns, `runs/placement_keepout_channel.rst`; the placement before the keep-out channel was
within 0.155 ns in func and bist, `runs/placement_repaired.rst`). The register read data pass one pipeline stage
since a placement missed setup on them (design review C4). Review findings R1, R2, R4 to R7 and C1 to C4 are closed
by tests (`doc/design_review.rst`); R8 (SRAM input hold) waits for the routed timing.

Open, each in `signoff/pending`:

- The block is not signed off. No routed database, GDS or final netlist exists yet. On the main flow's placement,
  scan (16 chains), the clock tree with repair and a global route of 10 rounds ran (`runs/back_main.rst`,
  `runs/placement_keepout_channel.rst`). The global route overflows (20,375), 73.5% of it over the macros, where
  only Metal5 crosses. Fencing the south banks' read sides in the band, as the plan puts them, raised the
  placement's overflow from 10,963 to 25,268 (`runs/placement_read_fence.rst`). A count of nets on the placement
  finds 1,035 south-row nets that must cross a macro, most inside one bank slice whose cells lie in two channels
  (same record). After the global
  route's repairs and 1,346 antenna cells, setup is -0.606 ns at slow and hold -0.284 ns at fast; on the
  placement without the keep-out channel the hold repair printed no finished iteration in 16 minutes. `flow/finish.tcl`, `flow/eco.tcl` and `flow/views.tcl` have not run on this flow.
- signoff's logic checks (structure, equiv, crossings, rtl, gatesim) passed on the clock-tree database of this
  flow in a scratch run that took it as the final database (`runs/placement_keepout_channel.rst`); they have not
  run on a routed database.
- The netlist has 93,693 cells, 2.8 times the specification's estimate of 34,000. Registers alone are 25,708.
  After placement the cells fill 60.3% of the rows, and nine of the plan's 14 regions are over 60% (densest
  66.9%). Placement is not fenced: fences sized for the plan's regions failed legalization, and a fence for the
  corner alone raised the overflow (`runs/placement_corner_fence.rst`).
- Global routing on the placement overflows (10,963 with 5 rip-up rounds), 80% of it over the macros, where only
  Metal5 crosses.
- Current density: 19 grid segments are over 70% of the DC limit at 1.25 times the assumed power, worst 91.9% on
  the Metal5 strap at one SRAM's supply point (`runs/grid_ir.rst`). The static drop on the placed cells is within
  the limit by the project's own analysis (0.781% VDD, 0.917% VSS); signoff's ir check has not run.
- The RTL is not frozen: no full sign-off run exists yet to ask for the last RTL changes.
