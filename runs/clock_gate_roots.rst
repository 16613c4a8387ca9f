Clock structure, attempts 2 and 3: gate roots fed ahead of their registers, and gate copies per cluster
========================================================================================================

The plan's ``clk`` targets are a spread of at most 0.5 ns at slow and a mean insertion of at most about 3.5 ns at
slow. Attempt 1 is the designed structure of the closure pass (a trunk along the band, a branch driver for each
region, the tool's tree below each branch driver and each clock gate, delay buffers ahead of the early branches):
after routing it spreads 1.671 ns (3.155 to 4.827 ns) with a mean of 3.614 ns (``runs/closure_eco2.rst``). Its
ungated flops spread 0.464 ns; the flops behind clock gates spread 1.625 ns and come 0.378 ns later on average
(``runs/closure_eco2_clock_groups.rst``). Attempts 2 and 3 act on that cause. Both are judged at the clock tree
stage, as the flow's practice is for an idea: ``make cts`` in a folder of its own, from the ``scan.odb`` of the
closure pass (the same database that the clean rebuild of commit fb6c0e2 made, byte for byte), then the project's
clock script ``scripts/clock_report.tcl`` at slow on placement parasitics. The per-group figures come from a
read-only query of each flop's arrival and the clock-structure buffer above it (not committed). Neither attempt was
routed.

The flow carries both structures behind settings that are off by default (``flow/cts.tcl``,
``flow/clock_structure.tcl``): ``BACK_GATE_ADVANCE=1`` builds the gate roots of attempt 2, and
``BACK_GATE_CLONE_REACH`` (um) adds the gate copies of attempt 3. With both off, the clock tree stage makes the
same ``cts.odb`` as before, byte for byte (``make cts`` in a folder of its own on the committed code). The same code
with ``BACK_GATE_ADVANCE=1 BACK_GATE_CLONE_REACH=250``, run again in another folder, gave attempt 3's figures below
to the last digit.

Structures
----------

Attempt 2, gate roots. Before the tree, each branch's clock gates move from the branch net to roots of their own
beside the branch driver (``build_gate_roots``): one ``sg13g2_buf_16`` for the gates of up to 48 registers and one
for the larger gates. The tool builds a tree below each root, as below each branch driver. The branches are then
balanced on their ungated registers alone, with 0.45 ns of headroom over the latest branch, so that every branch
has delay buffers ahead of its driver. Each root then moves from the branch driver's output up its branch's delay
buffers to the point at which the mean arrival of its registers comes closest to the branch's ungated mean
(``feed_gate_roots``, three measured passes), and the branches are balanced and the roots fed once more. With gate
roots the delay buffers are ``sg13g2_buf_4``.

Attempt 3, gate copies. Attempt 2, and before the tree each clock gate whose registers lie in clusters more than
250 um apart (width plus height) gets a copy for each further cluster (``clone_clock_gates``): the same master with
the same inputs, its gated clock driving that cluster's clock pins. The second balance uses a tolerance of 0.07 ns,
about half a delay buffer.

Figures at the clock tree stage
-------------------------------

Slow corner, placement parasitics, after the stage's timing repair. Attempt 1's row is the closure pass's own
clock tree stage (``build/back/reports/clock_slow.txt`` of that pass); its routed figures are in
``runs/closure_eco2.rst``.

.. list-table::
   :header-rows: 1

   * - attempt
     - clk min (ns)
     - mean (ns)
     - max (ns)
     - spread (ns)
     - 1st to 99th percentile (ns)
     - least SRAM advance (ns)
     - setup / hold after repair (ns)
     - hold delay cells
     - clock gates
   * - 1, designed structure
     - 3.324
     - 3.803
     - 4.977
     - 1.653
     - n/m
     - 1.070
     - +0.031 / +0.055
     - 3,430
     - 675
   * - 2, gate roots
     - 3.787
     - 4.081
     - 5.079
     - 1.292
     - 3.846 to 4.403
     - 1.111
     - +0.038 / +0.058
     - 1,528
     - 675
   * - 3, gate roots and copies
     - 3.591
     - 4.126
     - 4.456
     - 0.865
     - 3.907 to 4.379
     - 1.055
     - +0.053 / +0.057
     - 628
     - 1,173 (498 copies of 209 gates)

The setup and hold columns are the worst slack of the slow and the fast corner after the stage's legalization
(``build/back/reports/cts_timing.txt`` of each run). After the stage's hold repair, attempt 1 has 3 delay cells
that drive SRAM pins (A_DIN[51], A_DIN[56] and A_DIN[57] of bank 15, the 3 that the routed layout keeps) and attempt
3 has none (a read-only query of the delay cells whose output net reaches a macro pin; attempt 2's database was not
kept). Attempt 3 left 129,042 cells at the stage against 131,039
for attempt 1, and 5,413,942 um2 of design area against 5,427,170 um2.

Steps of attempt 2
------------------

Each step was run to the stage's tree and read; the faults found went into the next step.

- Feed buffers for groups of gates, hung on the nodes of the branch's tree with room under the fanout limit of 8:
  the nodes that had room were the ``sg13g2_buf_2`` delay buffers ahead of the branch drivers, which then drove
  up to seven feeds spread over the region. The gate clocks came 0.48 to 2.36 ns after their targets on average per
  branch. The step was dropped for roots of the tool's own trees.
- Gate roots hung on the trunk with their branches: the trunk's nets then had more than 8 loads, the fanout cut put
  a buffer into every trunk step, and the ungated registers came at 4.3 to 4.4 ns.
- Gate roots parked on the branch drivers' outputs, then fed along the branch and up the trunk: 3.033 / 3.499 /
  4.808 ns (spread 1.775 ns). The branches' balance no longer held: their ungated means spread from 3.196 to 3.995
  ns after the stage, against 3.118 to 3.212 ns after the balance. Roots on trunk nodes load the trunk, which feeds
  every branch after them; trunk nodes were dropped as feed points.
- Headroom: the branch balance first added the headroom again at every pass (ungated means 4.0 to 4.1 ns); it now
  counts from the latest branch before any delay buffer.
- With roots on its branch driver's output, a root's registers came 0.17 to 0.66 ns after the branch's ungated mean.
  A ``sg13g2_buf_2`` delay buffer that drove a root placed up to 660 um away, or an SRAM clock tap, took 0.19 to
  0.36 ns instead of 0.11 ns (a read of three branches' delay buffers); with roots the delay buffers are ``sg13g2_buf_4``. The figures of attempt 2 above are this
  step's.

What limits attempt 3
---------------------

- Insertion. A root needs up to 0.66 ns ahead of its branch's ungated registers, and a root on a delay buffer
  slows its branch by up to 0.2 ns, so the headroom and the second balance lift every branch: the mean is 4.126 ns
  at the stage against 3.803 ns for attempt 1. In the read of three branches, the trunk node ahead of a branch's
  first delay buffer came at 1.45 to 1.84 ns.
- Spread. The group means (the ungated registers of each branch, and each root's registers) lie between 3.968 and
  4.331 ns: the balance moves a branch in steps of one delay buffer (0.13 ns), and a root's feed point moves its
  registers in the same steps. The earliest flops are the read side's output words behind the band roots (3.591 to
  3.634 ns).
- More rounds do not help. A variant that balanced and fed the roots twice more, each balance adding its rounded
  count of delay buffers at once from the buffer delay that the first balance had measured, lifted the ungated
  means to 4.02 to 4.15 ns after the first of these rounds and 4.17 to 4.28 ns after the second. It was stopped
  before the stage's repair; the flow keeps one further balance and feed.
- Routed figures are not measured. Attempt 1 kept its spread from the clock tree stage to the routed layout (1.653
  and 1.671 ns), and its mean fell by 0.19 ns; on that basis attempt 3 would still miss both targets after routing.

The targets stay open in ``signoff/pending`` (``clock_spread``) with attempt 1's routed figures as the signed-off
ones and attempt 3's as the best at the clock tree stage. Finer delay steps (a chain of smaller delays, or the
roots' own trees balanced against their branch's registers by the tree builder) and a trunk that reaches the
branches earlier are what the figures point to.
