Design review
=============

The plan was reviewed by reading before any RTL, in two rounds. Each finding below gives the failing case, its
severity, the fix, and the test or run that shows the fix. A finding stays open until that test passes on the
design as it stands.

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
     - open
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
     - open
   * - C1
     - The line number has no flywheel: one wrong LN0 bit on line 300 makes the record say 301, and a missing EAV
       on line 1 makes the tracker predict 1,126. Each loses a whole line.
     - high
     - The tracker learns the frame's last line and predicts line numbers; it adopts a different received number
       only after two consecutive lines agree on it.
     - bench ``test=errors``; tracker unit test
     - closed
   * - C2
     - The bound on the decision delay covered only the record latency. At lead 0 with a line starting at a row's
       second word, the first read-ahead burst can read the row holding word 7 before it is written.
     - high
     - The decision delay covers the last row that the first burst can request, with its packing time and the
       longest write wait. Every row carries its lap, and a read of another lap sets ``stale`` and fails an
       assertion.
     - scheduling proof (``tests/proof``); bench ``test=leads`` (stale flags read back); read-side unit test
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
     - open: built; routed ``clk`` spread 1.671 ns at slow against 0.5 ns, mean insertion 3.614 ns, 3 delay cells on bank 15's A_DIN; the early port register is mended by the closing ECO (port skew 0.422 ns, ``runs/closure_eco2.rst``). Two further attempts (gate roots fed ahead of their registers, and gate copies per cluster) were judged at the clock tree stage: the best spreads 0.865 ns there with a mean of 4.126 ns and no delay cell on an SRAM pin, against 1.653 ns and 3.803 ns for the built structure (``runs/clock_gate_roots.rst``); both targets stay missed after three attempts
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
