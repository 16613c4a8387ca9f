First routed pass: global route, detailed route, ECO, GDS and sign-off
=====================================================================

The back end of the flow on the placement of ``runs/placement_keepout_channel.rst`` (``build/pnr_gap/place.odb``),
with the signal layers' default vias marked (``runs/grt_default_vias.rst``), from the scan and clock-tree
databases of that record (``build/back_gap/scan.odb``, ``cts.odb``; the marking does not touch those stages).
Global route in ``build/back_via``; detailed route and ECO in ``build/back_r8``, which holds hard links to the
same scan, tree and global-route databases; 2026-12-20. The scan stage of these databases predates the scan
naming change of commit 1ff9e4a, and ``flow/eco.tcl`` ran as of commit a70916a.

Global route stage
------------------

``make build/back_via/grt.odb`` from 19:15, 6 threads, 10 rip-up rounds, congestion kept. Pin access and global
route took 1,137 s, repair 1,039 s. First global route: overflow 8,983 (Metal2 1,327, Metal3 1,005, Metal4 3,709,
Metal5 2,942), wire length 16,049,160 um.

Worst slack in ns (``build/back_via/reports/grt_timing.txt``, global-route parasitics):

.. list-table::
   :header-rows: 1

   * - step
     - setup slow / fast
     - hold slow / fast
     - cells
   * - global route
     - -0.448 / +3.041
     - -0.054 / -0.100
     - 134,040
   * - repair_design
     - -0.247 / +3.041
     - -0.054 / -0.100
     - 134,300
   * - repair_timing -setup
     - +0.090 / +3.041
     - -0.054 / -0.100
     - 134,313
   * - repair_timing -hold (642 delay cells)
     - +0.090 / +3.041
     - +0.120 / +0.007
     - 134,955
   * - legalized and routed again incrementally
     - +0.090 / +3.041
     - +0.120 / +0.007
     - 134,939
   * - antenna repair (1,471 antenna cells) and incremental route
     - -0.144 / +3.006
     - +0.095 / -0.126
     - 136,426

On the same clock-tree database without the marked vias the stage ended at -0.606 ns setup (slow) and -0.284 ns
hold (fast) (``runs/placement_keepout_channel.rst``). The worst setup path after the antenna cells is the
reset's recovery check into a packer of bank slice 0 in the corner: from the core reset synchronizer's second
stage through the test bypass mux and eleven buffers (six of them sg13g2_buf_1, 0.43 to 0.72 ns each) to
``g_slice[0].u_slice.g_input[0].u_packer.rec_count[6]_reg/RESET_B``, arriving at 8.618 ns.

Detailed route
--------------

``make build/back_r8/route.odb`` (``flow/route.tcl``, detailed stage) from 21:24, 10 threads, on the global-route
database above. Violations after each round (``build/back_r8/make_route.out``)::

    round        0       1       2      3      4      5      6      7      8
    violations  75,740  18,209  14,768  6,895  6,549  6,306  5,931  5,840  5,753

After the last round (58 minutes, with pin access; another route of the same database ran beside it)::

    Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5
    Cut Spacing          0      0      0    238      0
    Metal Spacing       55      2    140      0    400
    Short              332    343   2113      1   2129
    Total wire length = 12703328 um

The same route with a limit of 30 rounds (``build/back_via``, 14 threads, from 20:02) gave the same counts round
for round and went on to 4,460 after round 11, 3,300 after round 13 and 2,392 after round 15; its rounds 11 and 12
took 16 and 25 minutes. It was stopped at 22:30 for time, so the flow's limit is ``-droute_end_iter 8`` (rounds 0 to 8).

Antenna check after the route: 144 pin violations; ``repair_antennas`` added 198 diodes (137 violations, then 1),
and the stage routed again with the same limit (rounds 0 to 8, from 22:24). The router rebuilt its track
assignment over the whole block for that second route, and its first round left more violations than the first
route had left::

    round        0       1       2       3       4       5       6       7       8
    violations  16,162  11,833  11,698  11,294  11,246  11,226  11,076  10,988  10,824

    Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5
    Cut Spacing          0      0      0    433      0
    Metal Spacing      101      4    241      0    751
    Short              588    658   4018      2   4028
    Total wire length = 12708154 um

The stage ended at 23:01 (5,859 s for both routes) with 10,824 violations, 4 nets with antenna violations and
136,624 cells (1,669 antenna cells). The antenna round nearly doubled the violations (5,753 before it), at the
cost of a second full route. Repairing the antennas at global route only, and leaving the few that the detailed
route makes to a later ECO, is the change that this points to; it was not made in this run.

ECO stage
---------

``make build/back_r8/eco.odb`` (``flow/eco.tcl``, 8 threads) from 23:02 on the routed database. The corners'
parasitics, extracted in their own session, gave on the routed layout::

    timing: extracted  setup_slow_wns -1.092 setup_slow_tns -74.100 hold_slow_wns -0.033
                       setup_fast_wns 2.922 hold_fast_wns -0.167 hold_fast_tns -0.791

The stage then stopped in setup repair::

    [WARNING RSZ-0075] makeBufferedNet failed for driver g_slice\[12\].u_slice.g_input\[0\].u_read.cell267/Y
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout10797/X' and net 'net10797' at
    grid (2343600, 1249200): found route to 1 pins, expected 7

``net10797`` (the BIST controller's hold signal, from ``fanout10797`` to seven loads in the read sides and packers
of bank slices 9 and 12) has no antenna cell and 39 guide boxes in the routed database; why the repair's tree from
the global routes reaches only one of its loads was not found in this session. The ECO stage has therefore not
produced a database, and the sign-off run below is of the routed database before any ECO.
