Runs
====

One row a run that decided something. Times are of this machine. "n/m" is not measured in that run.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synthesis at RAB_DEPTH 3, 4, 5
     - RTL of 05:23
     - synthesis
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - 2,620,751 / 2,682,631 / 2,739,060
     - ``runs/cell_count.rst``
   * - first full placement
     - 98,706 cells, RAB_DEPTH 4
     - detailed placement
     - -10.51 (slow, before timing repair)
     - -3,007.5
     - n/m
     - n/m
     - n/m
     - 60.02% utilization after repair and ties
     - ``runs/placement_first.rst``
   * - pin-access trial
     - same
     - global and detailed route of the macro nets
     - n/m
     - n/m
     - n/m
     - none reported
     - 0 markers, 5,536 of 5,536 pins reached
     - n/m
     - ``runs/placement_first.rst``
   * - clean-clone CI run of commit 0987fc6
     - 92,669 cells, RAB_DEPTH 3
     - global placement
     - n/m (early checks only)
     - n/m
     - n/m
     - n/m
     - n/m
     - 2,428,485 (52.88% utilization)
     - this table
   * - clock tree trials on development placements
     - 86,000 and 98,706 cells
     - clock tree, repair
     - see record
     - see record
     - see record
     - n/m
     - n/m
     - n/m
     - ``runs/back_*.rst``
   * - fenced placement of the late flow (not landed)
     - 98,706 cells, RAB_DEPTH 4
     - detailed placement, congestion route
     - n/m
     - n/m
     - n/m
     - 355,832 (5 rounds)
     - n/m
     - 60.02% utilization after repair and ties
     - ``runs/pnr_regions.rst``, ``runs/pnr_congestion.rst``
   * - placement without fences, 2026-12-20 13:32
     - 92,669 cells, RAB_DEPTH 3
     - detailed placement with timing repair, congestion route
     - -0.392 (slow, func and bist)
     - -8.96
     - n/m
     - 76,126 (5 rounds)
     - n/m
     - 2,639,947 placed (58.9% of the rows)
     - ``runs/placement_unfenced.rst``
   * - placement with the read-data pipeline, the reworked grid, 1.0 ns transition limit, 15:22
     - 93,693 cells, RAB_DEPTH 3
     - detailed placement with timing repair, congestion route
     - -0.155 (slow, func and bist)
     - -0.155
     - n/m
     - 11,097 (5 rounds)
     - n/m
     - 2,717,378 placed (60.3% of the rows)
     - ``runs/placement_repaired.rst``
   * - placement trial with a fence for the corner north of the keep-out, 16:15
     - 93,693 cells, RAB_DEPTH 3
     - detailed placement with timing repair, congestion route
     - +0.057 (slow, func)
     - 0
     - n/m
     - 17,505 (5 rounds)
     - n/m
     - 2,706,528 placed (60.0% of the rows)
     - ``runs/placement_corner_fence.rst``
   * - back end of the main flow: scan, tree, global route, 16:00
     - 93,693 cells; 133,963 after the tree
     - global route with setup repair
     - +0.102 (slow, global-route parasitics)
     - 0
     - -1.255 slow, -1.269 fast
     - 20,071 (10 rounds)
     - n/m
     - n/m
     - ``runs/back_main.rst``
   * - placement with a 60 um channel between the keep-out and the north row, 16:31
     - 93,693 cells, RAB_DEPTH 3
     - detailed placement with timing repair, congestion route
     - +0.026 (slow, func)
     - 0
     - n/m
     - 10,963 (5 rounds)
     - n/m
     - 2,719,773 placed (60.3% of the rows)
     - ``runs/placement_keepout_channel.rst``
   * - back end on the placement with the keep-out channel: scan, tree, global route, 16:50
     - 93,693 cells; 134,040 after the tree
     - global route
     - -0.897 (slow, global-route parasitics, before repair)
     - -9.407
     - -0.737 slow, -1.007 fast
     - 20,375 (10 rounds)
     - n/m
     - n/m
     - ``runs/placement_keepout_channel.rst``
   * - placement trial with the south banks' read sides fenced in the band, 17:15
     - 93,693 cells, RAB_DEPTH 3
     - detailed placement with timing repair, congestion route
     - +0.089 (slow, func)
     - 0
     - n/m
     - 25,268 (5 rounds)
     - n/m
     - n/m
     - ``runs/placement_read_fence.rst``
   * - congestion route of the placement with the signal layers' default vias marked, 18:25
     - 121,727 placed cells
     - global route (5 rounds, nets of over 1,000 loads set aside)
     - n/m
     - n/m
     - n/m
     - 2,811 (10,818 without the marking, same run)
     - n/m
     - n/m
     - ``runs/grt_default_vias.rst``
   * - placement trials with the marked vias: 100 um keep-out channel, corner fence, read-side fences, 18:25
     - 93,693 cells, RAB_DEPTH 3
     - detailed placement with timing repair, congestion route
     - +0.032, +0.034, +0.089 (slow, func)
     - 0
     - n/m
     - 2,491, 6,530, 11,805 (5 rounds)
     - n/m
     - n/m
     - ``runs/grt_default_vias.rst``
   * - global route of the clock-tree database with the marked vias, 5, 10 and 20 rounds, 18:55
     - 134,040 cells
     - global route
     - -2.492 (20 rounds, slow, before repair)
     - -128.501 (20 rounds)
     - -1.358 slow, -1.397 fast (20 rounds)
     - 11,126 / 8,983 / 24,637
     - n/m
     - n/m
     - ``runs/grt_default_vias.rst``
   * - back end with the marked vias: global route stage, 19:15
     - 134,040 cells after the tree; 136,426 after it
     - global route with repair and antenna cells
     - -0.144 (slow, global-route parasitics, after the antenna cells)
     - -0.349
     - +0.095 slow, -0.126 fast
     - 8,983 (10 rounds)
     - n/m
     - n/m
     - ``runs/back_routed.rst``
   * - detailed route, 9 rounds and an antenna round, 21:24
     - 136,624 cells
     - detailed route
     - n/m
     - n/m
     - n/m
     - n/m
     - 5,753 after the first route, 10,824 after the antenna round
     - 3,096,653 (66.99% of the free core)
     - ``runs/back_routed.rst``
   * - first whole sign-off run, routed database before ECO, 23:03
     - 136,624 cells
     - GDS and views
     - -1.092 (slow, func and bist, extracted)
     - -74.08
     - -0.033 slow, -0.122 typical, -0.167 fast
     - n/m
     - 10,824 router markers; LVS 18 shorts
     - 3,096,653
     - ``runs/signoff_first.rst``
   * - trial: 100 um channel, 30 um TopMetal1, TopVia1 clean-up, 2026-12-21 01:11
     - 93,693 cells (RTL before the BIST hold register)
     - global route after the clock tree, before repair
     - +0.032 (placement); -0.414 (global route, slow)
     - 0; -5.433
     - n/m
     - 2,343 (placement, 5 rounds); 5,427 (after the tree, 10 rounds)
     - n/m
     - n/m
     - ``runs/trial_channel100.rst``
   * - full pass on the frozen RTL: synthesis to placement, 2026-12-21 01:44
     - 92,617 cells (RTL of commit 678fe05)
     - detailed placement with timing repair, congestion route
     - +0.064 (slow, func)
     - 0
     - n/m
     - 3,100 (5 rounds)
     - n/m
     - 52.92% at the floorplan
     - ``runs/back_frozen.rst``
   * - same: global route stage, 02:11
     - 132,534 cells after the tree; 134,670 after the stage
     - global route with repair and antenna cells
     - -0.093 (slow, global-route parasitics, after the antenna cells)
     - -0.260
     - -0.227 slow, -0.721 fast (one scan connection)
     - 7,023 (10 rounds)
     - n/m
     - n/m
     - ``runs/back_frozen.rst``
   * - same: detailed route (9 rounds, no antenna round) and ECO, 02:58
     - 134,959 cells
     - ECO, GDS and views
     - -0.701 extracted before the ECO; -0.075 after it (slow)
     - -22.985; -0.119
     - +0.001 slow, -0.014 fast after the ECO
     - n/m
     - 3,816 after the route, 3,743 after the ECO
     - 3,082,432 (66.78% of the free core)
     - ``runs/back_frozen.rst``
   * - same: whole sign-off run, 04:41
     - 134,943 placed cells
     - GDS and views
     - -0.074 (slow, func and bist, extracted)
     - -0.119
     - -0.014 fast, -0.011 typical
     - n/m
     - 3,679 router markers; DRC 317; LVS 25 shorts
     - 3,082,432
     - ``runs/back_frozen.rst``
   * - outline sized for the routed cells (cell growth 1.263), flow of e11ba99: placement, 07:03
     - frozen RTL, 92,617 cells; 120,689 placed
     - placement
     - +0.017 (slow, func)
     - 0
     - n/m
     - 692 (5 rounds)
     - n/m
     - 2,711,661 (46.57%)
     - ``runs/back_outline.rst``
   * - same, placement density 0.52 (not kept)
     - same
     - placement
     - n/m (-2.303 before repair)
     - n/m
     - n/m
     - 1,340 (5 rounds)
     - n/m
     - n/m
     - ``runs/back_outline.rst``
   * - same: clock tree and global route stage
     - 135,744 cells
     - global route
     - +0.060 (slow, after antenna cells)
     - 0
     - -0.549 slow, -0.380 fast
     - 902 (10 rounds)
     - n/m
     - n/m
     - ``runs/back_outline.rst``
   * - same: detailed route (8 rounds) and ECO with an antenna round
     - 136,649 cells
     - ECO, GDS and views
     - -0.073 extracted before the ECO; -0.115 after it (slow)
     - -0.149; -0.164
     - +0.081 slow, -0.004 fast after the ECO
     - n/m
     - 65 after the route, 133 after the ECO
     - 3,113,572 (53.47% of the free core)
     - ``runs/back_outline.rst``
   * - same: whole sign-off run, 09:37
     - 136,649 cells
     - GDS and views
     - -0.115 (slow, func and bist, extracted)
     - -0.164
     - -0.004 fast
     - n/m
     - 63 router markers and 16 shorts; DRC 26; LVS 6 shorts
     - 3,113,572
     - ``runs/back_outline.rst``
   * - timing exception counts, one STA session a mode
     - 92,617 cells (frozen RTL) and the final netlist of ``runs/back_outline.rst``
     - synthesis and final netlist, no layout
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - ``runs/exceptions_count.rst``
   * - global-route capacity probes on the placement of ``runs/back_outline.rst`` (three nets routed)
     - frozen RTL, 120,689 placed
     - global route of three nets
     - n/m
     - n/m
     - n/m
     - usage before routing: Metal5 13.6 of 17 over a macro, 5.1 without its Metal4 obstruction
     - n/m
     - n/m
     - ``runs/closure_grt_capacity.rst``
   * - closure pass on the fixed outline, RTL of e44b654, flow of 74f88d0 and 78e4e92: placement
     - 92,649 cells; 119,376 placed
     - placement
     - +0.061 (slow, func)
     - 0
     - n/m
     - 239 (5 rounds)
     - n/m
     - 2,693,490 (47.2% of rows)
     - ``runs/closure_pass.rst``
   * - same, through the ECO and sign-off
     - 134,187 placed after routing
     - ECO, GDS, views, whole sign-off run
     - -0.126 (slow, func and bist)
     - -0.384
     - -0.013 (typical and fast)
     - 229 after the tree; detailed route 0, 14 after the ECO
     - 21 markers
     - 3,060,093 (52.55%)
     - ``runs/closure_pass.rst``
   * - closing ECO on the closure pass, flow of 940e9cf and 55cc440
     - 134,475 placed after routing
     - closing ECO (three rounds), GDS, views, whole sign-off run
     - +0.017 (slow, func)
     - 0
     - +0.017 (fast)
     - 229 after the tree (closure pass); detailed route 0
     - 0 markers
     - 3,063,836 (52.61%)
     - ``runs/closure_eco2.rst``
   * - clock attempt 2 (gate roots) on the closure pass's scan database
     - 128,949 at the stage
     - clock tree and repair
     - +0.038 (slow)
     - 0
     - +0.058 (fast)
     - n/m
     - n/m
     - n/m
     - ``runs/clock_gate_roots.rst``
   * - clock attempt 3 (gate roots and 498 gate copies), same
     - 129,042 at the stage
     - clock tree and repair
     - +0.053 (slow)
     - 0
     - +0.057 (fast)
     - n/m
     - n/m
     - n/m
     - ``runs/clock_gate_roots.rst``
   * - release 1.0: every stage from a clean clone of b3a798a, views of c4e89a2
     - 134,475 placed after routing
     - synthesis to views, make signoff with signoff run --release, signoff run --record
     - +0.066 (slow, func and bist)
     - 0
     - +0.017 (fast)
     - 229 after the tree (congestion report; 267 in the layer table); detailed route 0
     - 0 markers
     - 3,063,836 (52.61%)
     - ``runs/release_1_0.rst``
   * - release 1.0 clock power split and clock gates (final database, typical SPEF, workload activity)
     - release 1.0's final database
     - analysis only
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - ``runs/release_1_0_clock_power.rst``
   * - leaf-cell clock structure, runs leaf 1 to leaf 7b at the clock tree stage, and the stage of the release 1.1 pass
     - 127,755 at the stage (release 1.1 pass)
     - clock tree and repair
     - +0.047 (slow)
     - 0
     - +0.061 (fast)
     - n/m
     - n/m
     - n/m
     - ``runs/clock_leaf_structure.rst``
   * - release 1.1 first pass: every stage from the clock tree on release 1.0's scan.odb, leaf-cell structure (commit 682791b)
     - 130,435 placed after routing
     - clock tree to views, make signoff with signoff run --release, signoff run --record on the finish's second database
     - +0.090 (slow, func and bist)
     - 0
     - +0.008 (fast)
     - 216 after the tree (congestion report; 236 in the layer table); detailed route 0
     - 0 markers
     - 2,923,717 (50.21%)
     - ``runs/release_1_1_first_pass.rst``
   * - routed wire load of the leaf clock nets (release 1.1 first pass, final database, typical SPEF)
     - the first pass's final database
     - analysis only
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - n/m
     - ``runs/leaf_wire_load.rst``
   * - release 1.1 (second pass): every stage from the clock tree on release 1.0's scan.odb, 7 loads on leaf feeds, reg_clk leaf cells, finish early-leaf delay
     - 130,736 placed after routing
     - clock tree to views, signoff run --record, make signoff with signoff run --release
     - +0.042 (slow, func and bist)
     - 0
     - +0.053 (fast)
     - 221 after the tree (congestion report; 242 in the layer table); detailed route 0
     - 0 markers
     - 2,926,304 (50.25%)
     - ``runs/release_1_1.rst``
   * - release 1.2: repaired read side, tracker and shift constraints, every stage from synthesis with release 1.1's flow
     - 92,485 synthesized; 129,846 placed after routing
     - synthesis to views, make signoff with signoff run --record
     - +0.025 (slow, func and bist); -3.343 (slow, shift, scan_en to the register port, listed)
     - 70 (shift)
     - +0.055 (fast)
     - 184 after the tree (layer table; 255 in the congestion report); detailed route 0
     - 0 markers
     - 2,930,570 (50.33%)
     - ``runs/release_1_2.rst``
   * - release 1.3: rows written since reset or BIST, line numbers from sure numbers, every stage from synthesis with release 1.2's flow
     - 101,724 synthesized; 142,848 placed after routing
     - synthesis to views, make signoff with signoff run --record
     - -0.140 (slow, func and bist, register bus to slice 1, listed); -6.143 (slow, shift, scan_en to the register port, listed)
     - -0.492 (func, bist, 8 endpoints); -279.3 (shift, 72 endpoints)
     - +0.044 (fast)
     - 268 after the tree (layer table; 242 in the congestion report); detailed route 0
     - 0 markers
     - 3,139,513 (53.91%)
     - ``runs/release_1_3.rst``
   * - release 1.4: sure numbers without the count from before an unconfirmed 1; scan_en tree for the register port, register-bus margin, branch balance after routing, closing ECO of one editing round
     - 101,440 synthesized; 140,797 placed after routing
     - synthesis to views, make signoff with signoff run --record
     - +0.0005 (slow, func and bist); -2.721 (slow, shift, scan_en to the register port, listed)
     - -155.6 (shift, 72 endpoints)
     - +0.053 (fast)
     - 334 after the tree (layer table; 284 in the congestion report); detailed route 0
     - 0 markers
     - 3,123,778 (53.64%)
     - ``runs/release_1_4.rst``
   * - release 1.5: an antenna diode beside each driven SRAM input; supply notches joined by the spacing table in the grid stage
     - 101,440 synthesized; 144,316 placed after routing
     - synthesis to views, make signoff with signoff run --record
     - +0.006 (slow, func and bist); -2.721 (slow, shift, scan_en to the register port, listed)
     - -155.6 (shift, 72 endpoints)
     - +0.060 (fast)
     - 334 after the tree (layer table; 277 in the congestion report); detailed route 0
     - 0 markers; 0 of Mn.e and Mn.f (make metal-wide-space)
     - 3,143,136 (53.98%)
     - ``runs/release_1_5.rst``
   * - release 1.6, second finish: idle clock gates at the root of their registers; finish repairs pins over their limits
     - 101,440 synthesized
     - clock tree to views, make signoff with signoff run --record, stopped after 26 checks
     - -2.759 (slow, shift, scan_en to the register port, listed); electrical fail: 4 SRAM inputs at 0.6285 ns, one driver at 304.7 fF
     - n/m
     - n/m
     - 310 after the tree (layer table; 271 in the congestion report); detailed route 0
     - n/m
     - 3,123,132 (53.63%)
     - ``runs/release_1_6.rst``
   * - release 1.6: as the second finish; the finish repairs pins within 12% of their limits and strengthens scan_en's path
     - 101,440 synthesized; 143,900 placed after routing
     - clock tree to views, make signoff with signoff run --record
     - +0.064 (slow, func and bist); -1.907 (slow, shift, scan_en to the register port, listed)
     - -98.8 (shift, 72 endpoints)
     - +0.064 (fast)
     - 310 after the tree (layer table; 271 in the congestion report); detailed route 0
     - 0 markers; 0 of Mn.e and Mn.f (make metal-wide-space)
     - 3,123,455 (53.64%)
     - ``runs/release_1_6.rst``
