Design review
=============

The plan was reviewed by reading before any RTL, in two rounds. Each finding below gives the failing case, its
severity, the fix, and the test or run that shows the fix. A finding stays open until that test passes on the
design as it stands. Findings L1 to L5 are those of the release 1.1 plan, which rebuilds the clock network.
Findings M1 to M3 are those of the plan of release 1.1's second pass, read after its first pass (commit 682791b,
``runs/release_1_1_first_pass.rst``); the reading was arithmetic on the plan's figures, with no flow run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 15 7

   * - id
     - failing case
     - severity
     - fix
     - shown by
     - state
   * - R1
     - Lead 0: the line-start record needs LN1, the sixth EAV word, about 12 cycles after the EAV reaches the pins,
       so at the reference line start the newest record is the previous line's. Leads of 0 to about 6 words are
       reported out of range.
     - high
     - Each read side decides ``DECISION_DELAY`` cycles after the reference line start; the output latency
       includes it.
     - bench ``test=leads``: leads 0, 1 and 6 aligned; read-side unit test
     - closed
   * - R2
     - A 900-word lead taken as a difference of 768-word ring pointers reads 132 and loads a row that was
       overwritten.
     - high
     - The lead is a per-input count of reference word slots from the record, saturating; 0 to 700 is in range.
     - bench ``test=leads``: measured leads 699 and 700 in range, 701 out; read-side unit test: 768 and 900 out
     - closed
   * - R3
     - At the plan's outline the north channels are over-full while the band and the north-west corner are nearly
       empty.
     - high
     - Read sides in the band at the channel mouths; trackers and packers of inputs 0 to 3 in the north-west
       corner; a per-region table at the first placement, each region at most about 60% before the clock tree.
     - placement: per-region density table and congestion map
     - closed: after the placement of ``runs/closure_pass.rst`` the densest region is north channel 2 at 58.0% before
       the clock tree, and no region is over 60% (``build/pnr/reports/regions.rst``). Release 1.0 is built from the
       same placement: its ``scan.odb`` equals that pass's (``runs/release_1_0.rst``). Release 1.1 keeps that
       placement and rebuilds from the same ``scan.odb`` (38d8dc18b45570af, ``runs/release_1_1.rst``)
   * - R4
     - BIST started under full traffic breaks the macro's rule of no access in the cycle before and after an
       A_BIST_EN change; packer writes are lost; March data reaches the outputs; stale records point into March
       data afterwards.
     - high
     - Hold, idle, switch, idle on entry and exit; read sides out of range during BIST; records cleared at exit;
       A_BIST_EN from a flop in each bank slice; scan enable holds both memory enables low.
     - bench ``test=bist`` with the access assertion in ``sram_bank``; BIST unit bench
     - closed
   * - R5
     - A locked input that changes format or stops keeps its lock, and the output is cut at false line
       boundaries while status reads locked.
     - high
     - Leave lock after two bad lines or 6,700 cycles without a word; leaving lock clears the records.
     - bench ``test=errors`` (format change), ``test=lines`` and ``test=bist`` (stopped valid), ``test=loss``; tracker unit test
     - closed
   * - R6
     - 750-line at 24 frames/s has 4,125 words a line; a 12-bit counter never locks.
     - high
     - 13-bit word counters, lines up to 4,125 words.
     - bench ``test=lines``: 4,125-word lines in range; tracker unit test
     - closed
   * - R7
     - Reduced test formats never reach the counters' limits, and lengths that are multiples of three never move a
       line start within its row.
     - medium
     - Whole lines of 4,125, 2,750 and 2,200 words, a frame of 1,125 short lines, and the leads of R1 and R2.
     - bench ``test=lines`` (4,125, 2,750 and 2,200 words; 2,750 by status only), ``test=bist`` (a frame of 1,125 lines), ``test=leads``
     - closed
   * - R8
     - A_DIN hold at the slow corner is 1.06 ns against about 0.4 ns of flop clock-to-output: -0.72 ns on about
       2,400 macro pins.
     - high
     - The SRAM clocks run early by a designed skew of about 0.8 ns at the slow corner.
     - timing: hold at slow and fast after the clock tree
     - closed in release 1.1: each macro's clock lands 1.023 / 0.641 / 0.427 ns least before its earliest input
       register at slow / typical / fast after routing (``make clock-final``), and no delay cell drives a macro input
       pin (a query of the final database, ``runs/release_1_1.rst``); sign-off's hold slack is +0.053 ns at fast. Release 1.0 met hold at every
       corner with 3 hold delay cells on A_DIN[51], A_DIN[56] and A_DIN[57] of bank 15 (``runs/release_1_0.rst``)
   * - C1
     - The line number has no flywheel: one wrong LN0 bit on line 300 makes the record say 301, and a missing EAV
       on line 1 makes the tracker predict 1,126. Each loses a whole line.
     - high
     - The tracker learns the frame's last line and predicts line numbers; it adopts a different received number
       only when two sources agree on it, and learns the last line only from numbers on which two sources agree.
       One fault loses no line but its own, and a fault before lock no line in lock.
     - bench ``test=errors`` and ``test=ln_lock``; tracker unit test (cases of LN errors and a
       missing EAV before the last line is learned, and of a format change) and its sweep of single faults
     - closed
   * - C2
     - The bound on the decision delay covered only the record latency. At lead 0 with a line starting at a row's
       second word, the first read-ahead burst can read the row holding word 7 before it is written.
     - high
     - The decision delay covers the last row that the first burst can request, with its packing time and the
       longest write wait. Every row carries its lap, and the packer tells the read side which rows it has written
       since reset or the last BIST run. A row not written in this lap leaves as ``BLACK_WORD`` and sets ``stale``;
       from an input that keeps sending it also fails an assertion.
     - scheduling proof (``tests/proof``); bench ``test=leads`` (stale flags read back), ``test=stop`` (an input
       that stops in mid-line) and ``test=bist_stop`` (an input that stops after a BIST run); read-side and packer
       unit tests
     - closed
   * - C3
     - A line start that straddles BIST exit makes a valid record for a row that was never written, and the line
       leaves with its first EAV word wrong.
     - medium
     - The exit clears records in progress too, and a record is made only when ``hold`` stayed low from its first
       word to its confirmation.
     - packer unit test (BIST exit swept over -6 to +14 cycles around a line start); bench ``test=bist``
     - closed
   * - C4
     - The register read data of 81 units were ORed across the whole die into the port's capture register in one
       ``clk`` cycle. After placement this path missed setup at the slow corner by 0.66 ns, and timing repair
       could not mend it (``runs/placement_unfenced.rst``).
     - medium
     - One pipeline stage: a register for each column of four bank slices and four out lanes, and one for the
       BIST controller; the port captures one cycle later (``BUS_PIPE``).
     - bench ``test=regport``; register port unit test; placement timing
     - closed at RTL; placement timing in ``runs/``
   * - K1
     - The global route of the full pass on the fixed outline overflowed 692 on the placement and 902 after the
       tree, in single tile columns over the macros 20 to 60 um from their pin edges, and the detailed route's,
       DRC and LVS markers lay at the same places (``runs/back_outline.rst``).
     - high
     - Cause found by probes of the router's capacity per tile: it charges the turned macros' Metal4 obstruction
       stripes against Metal5, the only horizontal layer over a macro (``runs/closure_grt_capacity.rst``). Metal5
       keeps all its tracks in the router's count.
     - ``runs/closure_pass.rst``: overflow 239 on the placement and 229 after the tree, all over the macros;
       detailed route 0 violations after 8 rounds
     - open for the overflow: 239 and 229 remain over the macros; the markers are closed: the closing ECO's routes end with 0 violations, and sign-off's routing, drc and lvs pass in ``runs/closure_eco2.rst``
   * - K2
     - The plan's clock structure was not built: the tool's tree over every sink gave routed ``clk`` arrivals of
       2.615 to 6.155 ns at slow, a clock gate 400 um from its tree (531 fF), and bank 14's SRAM clock on a leaf
       buffer, whose lost advance delay cells then covered (``runs/back_outline.rst``).
     - high
     - A designed structure (``flow/clock_structure.tcl``): gates at their registers, a branch driver per region
       at the channel mouths, the tool's tree below each, a buffered trunk along the band, delay buffers that
       balance the branches, SRAM taps from their own branch.
     - ``runs/closure_pass.rst``, ``make clock-final``
     - open in release 1.0: routed ``clk`` spread 1.671 ns at slow against 0.5 ns, mean insertion 3.614 ns, 3 delay
       cells on bank 15's A_DIN, port skew 0.422 ns after the closing ECO (``runs/closure_eco2.rst``). Two further
       attempts on that structure missed both targets at the clock tree stage (``runs/clock_gate_roots.rst``).
       Release 1.1 replaces the structure by leaf cells below each branch's tree (``runs/clock_leaf_structure.rst``:
       spread 0.337 ns and mean 3.419 ns at slow at the clock tree stage of the release 1.1 pass). Routed, release
       1.1: spread 0.469 ns, mean insertion 3.250 ns at slow, no delay cell on SRAM nets (``runs/release_1_1.rst``);
       closed in release 1.1. Its first pass spread 0.583 ns (``runs/release_1_1_first_pass.rst``), and its second
       pass 0.522 ns before the finish delayed one early leaf buffer
   * - K3
     - LVS found a short from VDD to VSS through ``g_slice[11].u_slice.g_input[1].u_read.stale`` on Metal4 at the
       north edge of bank 11's macro, among 6 shorted groups from the routing shorts at the macros' edges
       (``runs/back_outline.rst``).
     - high
     - The routing shorts came from the overflow of K1; with its cause removed the detailed route ends clean.
     - signoff lvs and routing of ``runs/closure_pass.rst``
     - closed: no supply net is shorted in ``runs/closure_pass.rst``, and LVS is clean in ``runs/closure_eco2.rst``
   * - K4
     - The setup misses of that pass (-0.115 ns at slow) were the active-map clock-gate enables of out lanes 14
       and 12, from one flop (the reference's pop tick) that fanned out across the die to 32 read sides and 16 out
       lanes.
     - medium
     - RTL change e44b654: each bank slice and each out lane registers ``pop_tick_early`` into its own pop tick;
       the tick, the output latency and the switch point are unchanged.
     - unit benches ``tests/unit/ctrl`` and ``tests/unit/read``, signoff bench; signoff slack of
       ``runs/closure_pass.rst``
     - closed: no clock-gate enable misses setup in ``runs/closure_pass.rst``; the setup misses there are other paths
   * - K5
     - ``A_DOUT[61]`` of bank 10 drove 76 fF against the macro's 64 fF: its read-data register was placed freely,
       far from the pin (``runs/back_outline.rst``).
     - medium
     - Each SRAM output register is put beside its pin and held there through global placement
       (``flow/place.tcl``).
     - signoff electrical of ``runs/closure_pass.rst``
     - closed: no A_DOUT pin is over the capacitance limit in ``runs/closure_pass.rst``
   * - L1
     - A copy of ``sg13g2_slgcp_1`` drives a 60 um cluster of 8 registers. That gate is the kit's only clock gate
       with a test enable and cannot be upsized, and its GCLK reaches the 0.150 ns clock-pin transition limit at
       typical at about 35 fF. Eight flop clock pins take 23.5 fF before wire, so the transition is 0.16 to 0.18 ns,
       and at slow the copy is 0.08 to 0.18 ns slower than an ``sg13g2_buf_8`` leaf.
     - high
     - Copies drive clusters cut by estimated load, at most 6 registers and 30 fF. Ungated registers get
       ``sg13g2_buf_4`` leaf buffers of at most 8 registers and 60 fF. The branches are balanced on slow-corner delay,
       and early leaf cells get a delay buffer. The copy count and the clock power were measured at the clock tree
       stage before the structure was taken.
     - ``runs/clock_leaf_structure.rst`` at the clock tree stage; ``runs/release_1_1.rst`` after routing: clock-pin transition at
       typical (``make clock-final``) and arrivals of gated and ungated registers (``scripts/clock_groups.tcl``)
     - clock tree stage: 4,471 copies, clock-pin transition at typical at most 0.142 ns behind a copy (run leaf 2),
       ungated registers 3.247 to 3.547 ns and gated 3.290 to 3.584 ns at slow (release 1.1 pass); routed: slowest
       clock pin 0.136 ns at typical (first pass 0.1396 ns after 4 finish copies; second pass none), gated and
       ungated means 3.259 and 3.237 ns at slow (``runs/release_1_1_clock_groups.rst``); closed
   * - L2
     - The least advance is 0.70 / 0.42 / 0.28 ns at slow / typical / fast, plus the derate of the unshared clock
       paths. A tap aimed at 0.8 ns that lands 0.2 ns short leaves 0.6 ns at slow, and hold repair puts delay cells
       on A_DIN again. In release 1.0 bank 15's tap was 0.45 ns early against its earliest input register, and 3
       delay cells drive its A_DIN.
     - high
     - Each tap aims 1.0 ns before its macro's earliest input register at slow. A node that would land the pin later
       is taken only when no other is left. Trunk nodes within 1,200 um are candidates, with a feed buffer at the
       node. The target is the hold inequality at every corner on each macro's earliest input register, with no
       delay cell on an SRAM net.
     - ``runs/clock_leaf_structure.rst`` at the clock tree stage; ``runs/release_1_1.rst`` after routing: the advance on each
       macro's earliest input register at slow, typical and fast, and the query of the macro input pins' drivers
     - clock tree stage of the release 1.1 pass: least advance 0.962 ns at slow, no delay cell on a macro pin;
       routed: least advance 1.023 / 0.641 / 0.427 ns at slow / typical / fast, no delay cell on SRAM
       nets
   * - L3
     - ``make clock-final`` reads late arrivals with the 1.05 derate, and sign-off's latency and skew figures do
       not. Release 1.0's mean arrival is 3.614 ns by the one and 3.442 ns by the other (``runs/release_1_0.rst``),
       so a sign-off goal of 3.5 ns would call release 1.0 met.
     - medium
     - The spread and insertion targets are figures of ``make clock-final``, on the derated basis of release 1.0's
       figures. No sign-off goal is set on them. The one sign-off goal of release 1.1 is on ``clock_power_mw``.
     - ``runs/release_1_1.rst``: ``make clock-final`` at slow on the routed layout
     - closed in the specification (Clock tree, Targets); routed: spread 0.469 ns, mean insertion 3.250 ns
   * - L4
     - The plan quoted 10,055 clock cells and 5,058 hold cells as the baseline. They belong to the tool's single tree
       of the first pass on the outline (``runs/back_outline.rst``). Release 1.0's final database has 9,679 and
       4,232.
     - medium
     - Every baseline figure comes from release 1.0's final database, and the same queries run on release 1.1's.
     - ``runs/release_1_0_clock_power.rst`` for the baseline; ``runs/release_1_1.rst`` for release 1.1
     - baseline measured: 134,459 placed standard cells, 9,679 clock-tree cells, 4,232 hold cells, 675 clock gates;
       release 1.1: 130,736, 3,204, 424 and 5,157 (specification, Size); closed
   * - L5
     - Under ``--release`` sign-off's record check holds ``power_mw`` within 2% of ``runs/signoff.csv``
       (257.938 mW). 12.4 mW less clock power moves it by 4.8%, so release 1.1's ``--release`` run would fail that
       check.
     - medium
     - The figures are recorded again with ``--record`` on the release 1.1 database before its ``--release`` run.
       The comparison with release 1.0 quotes ``runs/signoff.csv`` at commit c4e89a2.
     - ``runs/release_1_1.rst``: the ``--record`` run and the ``--release`` run on the release 1.1 database
     - closed: ``signoff run --record`` on the release 1.1 database ended SIGNOFF PASS and wrote ``runs/signoff.csv`` (power 243.34 mW); the ``--release`` run then passed its record check, 18 of 18; release 1.0's file is quoted at commit c4e89a2 in ``runs/release_1_1.rst``
   * - M1
     - A first plan for the second pass re-fitted the outline to 53% utilization, at 3,442.08 by 2,460.78 um. The
       requirements fix the five taps per rail with the top level. At that width the north taps move from 584.40 /
       1,753.20 / 2,922.00 um to 573.68 / 1,721.04 / 2,868.40 um, and the 5W/6 VDD tap (2,833.4 to 2,863.4 um) no
       longer overlaps the top level's (2,887.0 to 2,917.0 um). The LEF could not stay equal to release 1.0's.
     - high
     - Release 1.1 keeps release 1.0's outline, taps, keep-out, pins and LEF, as a drop-in replacement. Its
       utilization stays a listed miss against the specification's 53% (``signoff/pending``,
       ``utilization_after_routing``), and no cell is added for it. A smaller outline is a derivative of its own,
       with its taps agreed first.
     - ``make final-check`` and ``make views-check`` on the release 1.1 layout; the LEF against release 1.0's
     - closed for release 1.1: the LEF of its views equals release 1.0's byte for byte, ``make final-check`` passes
       outline, keep-out, macros, pins, supply taps and signal layers, and fails utilization alone (50.25%), which
       ``signoff/pending`` lists (``runs/release_1_1.rst``)
   * - M2
     - The nets that fed the leaf cells in the first pass already drove 8 loads. A gate copy that the finish adds at
       the same level is a ninth load, over the Liberty's fanout limit; one hung a buffer higher arrives early. The
       first pass hung two copies from upper tree nets: ``clk`` spread 0.583 ns at slow against 0.471 ns without
       their two registers.
     - medium
     - The clock tree stage caps every net that feeds leaf cells at 7 loads (``BACK_LEAF_FEED_LOADS``), and cuts the
       leaf clusters with the routed leaf nets' wire load (``runs/leaf_wire_load.rst``), so that few copies are needed
       and each finds a slot at its own level.
     - ``make clock-final`` after routing; the finish's copy count (``build/back/finish.log``)
     - closed in release 1.1's second pass: every net that feeds leaf cells drives at most 7 loads at the clock tree
       stage and after routing (a query of the databases), and the finish found no clock pin over 0.140 ns at
       typical, so it added no copy (first pass: 4). ``clk`` spread 0.469 ns at slow after routing
       (``runs/release_1_1.rst``)
   * - M3
     - At a smaller outline the free area falls 5.2%. North channel 2 (58.0% before the clock tree in release 1.0)
       reaches about 60.8%, and south channel 2 about 60.1%, over the 60% region density target.
     - medium
     - None in release 1.1, which keeps the outline. A derivative on a smaller outline narrows the keep-out channel
       or moves the south banks' trackers and packers into the band, judged on a floorplan and placement trial.
     - by reasoning; no run
     - open for a derivative on a smaller outline; not applicable to release 1.1, whose placement is release 1.0's
