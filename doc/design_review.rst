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
