Shorebird-XPT specification
===========================

Shorebird-XPT is one crosspoint slice of a router ASIC. It takes 32 HD-SDI inputs (SMPTE 292, 20-bit words with Y
and C multiplexed) on a 120 MHz core clock, stores each input in a delay ring in SRAM, reads every locked input back
aligned to the house reference, and switches any input to any of its 16 outputs. Each output changes source only at
the switch point of its own switch line, so the switch is clean. The slice is built in IHP SG13G2, with 16
single-port SRAM macros (RM_IHPSG13_1P_512x64_c2_bm_bist) and its own power grid.

This document is the contract between the units. What is seen at the ports and registers is in
``doc/interface.rst``. The review findings and their tests are in ``doc/design_review.rst``.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - function
   * - ``sdi_tracker``
     - 32
     - input register, TRS search, lock, flywheel, line number
   * - ``row_packer``
     - 32
     - three words per row, write pointer, line-start record, lead count
   * - ``bank_sched``
     - 16
     - one bank among two writers and two readers, reads first
   * - ``sram_bank``
     - 16
     - macro wrapper and read-data register
   * - ``read_side``
     - 32
     - line decision, read pointer, reads ahead, read-ahead buffer of ``RAB_DEPTH`` words
   * - ``ref_timing``
     - 1
     - reference counters and the slice's timing strobes
   * - ``xbar_group``
     - 4
     - 32-to-4 word selection, two register stages
   * - ``out_lane``
     - 16
     - shadow and active maps, switch line, output registers
   * - ``mbist_ctrl``, ``mbist_cmp``
     - 1, 16
     - March C- on all banks at once through the BIST ports
   * - ``reg_port``
     - 1
     - request and acknowledge on ``reg_clk``, register bus on ``clk``

Bank b holds inputs 2b and 2b+1. The row address is {input bit, row[7:0]}.

The read-ahead depth ``RAB_DEPTH`` is 3 words. Depths 3 to 5 are allowed and proved below; 3 gives the fewest cells
(97,678 against 98,706 at depth 4 and 100,087 at depth 5 in the first full synthesis, ``runs/cell_count.rst``).

Clocks, resets and modes
------------------------

``clk`` runs at 120 MHz (8.333 ns). ``reg_clk`` runs at 40 MHz and is asynchronous to ``clk``. ``rst_n`` is
asserted asynchronously and released through one ``reset_sync`` per clock. In test mode the pin drives both resets
directly. The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0), ``shift`` (``test_mode`` = 1, ``scan_en`` timed as
an input with its budget, both clocks at 25 MHz) and ``bist`` (as ``func``, with every macro's A_BIST_EN at 1).

Word format and input cadence
-----------------------------

A word carries Y in bits 19:10 and C in bits 9:0. A timing reference signal (TRS) is the three words 3FF 000 000 in
both halves, then the XYZ word. An EAV (H = 1 in XYZ) is followed by LN0, LN1, CR0 and CR1, so LN1 is the sixth EAV
word. A line starts at the first word of its EAV and carries the line number of its LN words.

XYZ is valid when its Y half has bit 9 = 1, P3 = V xor H, P2 = F xor H, P1 = F xor V, P0 = F xor V xor H and bits
1:0 = 0, and its C half equals its Y half. LN0 and LN1 are valid when, in both halves, bit 9 is the inverse of bit 8
and bits 1:0 are 0; LN1 must also have bits 8:6 at 0. The line number is L10:L7 from LN1 bits 5:2 and L6:L0 from LN0
bits 8:2 of the Y half.

A running input delivers words at the reference rate, 99 words in 160 cycles on average (74.25 M words/s), with
``rx_valid`` never high in three consecutive cycles and never low in two consecutive cycles. An input may stop
(``rx_valid`` low) or change format at any time. Lines hold from 64 to 4,125 words.

Tracker
-------

The input register captures ``rx_data`` and ``rx_valid`` next to the pins, with no logic ahead of it.

Lock. An unlocked tracker measures the distance in words between valid EAVs, saturating at 8,191 words. It locks when
two consecutive distances are equal and lie between 64 and 4,125 words, at the third EAV. The line length L is
that distance. A locked tracker counts words modulo L and predicts each EAV at count 0. After leaving lock it
measures afresh, from the valid EAV elsewhere that ended lock if one did, and otherwise from the next valid EAV.
STATUS_B bits 12:0 keep L until a new distance is measured. No word for 6,700 cycles also makes an unlocked
tracker measure afresh, from the next valid EAV.

Good and bad lines. A line is good when a valid EAV starts exactly at the predicted word. It is bad when no valid EAV
starts there, or when a valid EAV starts at any other word. The tracker leaves lock after two consecutive bad
lines, as soon as the second is known bad. A second bad line without its EAV ends lock at its predicted XYZ word
and makes no record. One made bad by a valid EAV elsewhere ends lock at that EAV, and ``lock_lost`` clears the
record that the line made. The tracker also leaves lock when no word arrives for 6,700 cycles, which is longer than
the longest line (4,125 words, 6,667 cycles). Leaving lock pulses ``lock_lost``.

Line number. While locked, the predicted number of a line is the previous line's number plus one, and 1 after the
frame's last line. After reset the prediction is 1 and has no source, so no received number differs from it. At
each line start the tracker adopts:

* the received number when it is valid and equals the prediction;
* the received number when it is valid, differs from the prediction, the previous line's received number was also
  valid and also differed from its prediction, and the received number is one more than the previous line's (or 1
  after a previous line that read the frame's last line), two more than the valid received number of the line
  before the previous one, or 2;
* a valid received number after a line without a valid received number, while the last line is not yet learned;
* a received 1 or 2 while the last line is not yet learned;
* the prediction in every other case, including a missing or errored EAV or LN word.

A 1 adopted while the last line is not yet learned, by neither the first nor the second rule, is unconfirmed. On the
next line the second rule then takes the number that follows the prediction that the 1 replaced, so the count from
before the 1 goes on.

Sure numbers. An adopted number is sure when two sources agree on it: a received number that equals the prediction
(not on the first line after reset); a number that the second rule takes, other than the count from before an
unconfirmed 1; or the prediction, once the last line is known, after a line whose number is sure. No other number
is sure. With one fault, a sure number is the line's genuine number.

Last line. The tracker learns the last line only while locked, from a sure 2: the line before it is then line 1, and
the number adopted on the line before that one, when it is sure, is the last line. Reset and every loss of lock
forget the last line, since the input may come back in another format.

So one errored or missing code (an LN word, a missing EAV or TRS, an errored XYZ) loses no line but its own, and a
fault on a line before lock loses no line in lock. Before the last line is learned, a valid received 1 that
differs from the prediction is either a frame wrap or an error, and nothing received before it tells the two
apart. So the line whose number is in doubt is lost: an errored line that reads 1, a line 1 whose errored number
reads its prediction, or a first line 1 in lock without its EAV. The tracker unit bench's sweep of single faults
(``tests/unit/input/tb_tracker_sweep.sv``) checks this rule on every run.

While unlocked the tracker adopts by the same rules at each valid EAV. Its prediction after reset is 1. A line start
taken while locked adopts its number when its LN words arrive, also after lock is lost. The valid EAV elsewhere that
ends lock starts no line and adopts no number.

Word stream to the packer. The tracker passes every valid word to the packer with ``word_valid``, delayed by a
fixed number of cycles. ``word_first`` marks the first word of a line start: while locked, the word at count 0;
while unlocked, every word that is 3FF in both halves (only TRS words are). ``line_confirm`` pulses after LN1 of a line start has passed, and before
the next ``word_first``, with the adopted ``line_number``. It pulses at every predicted line start while locked,
with or without a valid EAV, and at the EAV that gains lock. It never pulses while unlocked.

Packer and ring
---------------

Each input owns 256 rows of its bank (768 words). The packer keeps a write pointer made of a 12-bit row counter
(lap in bits 11:8, row in bits 7:0) and a word position 0 to 2. Each valid word goes to bits 20p+19:20p of the row at
position p. When position 2 is filled the row is queued for writing, and bits 63:60 carry the row's lap. The pointer
runs free and never stops.

Rows written. After reset no row holds the input's words, since the macros keep what they held, and after a BIST
run every row holds the background of its last March element. The packer tells the read side which rows it has
written since reset or since ``hold`` last fell: ``written_from`` is the row counter of the first row that
completes after that, and ``written_rows`` counts the write grants from there, saturating at 256. Row counter r
holds a row written since then when ``written_rows`` is 256 or when r - ``written_from`` (modulo 4,096) is less
than ``written_rows``.

Line-start record. At ``word_first`` the packer notes the write pointer (row counter and position) of that word and
starts a count of ``word_tick`` pulses. At ``line_confirm`` this becomes the record: ``rec_row``, ``rec_pos``,
``rec_line`` and ``rec_count``, with ``rec_valid`` set. In cycle t, ``rec_count`` is the number of ``word_tick``
pulses in cycles c0+1 to t-1, saturating at 2,047, where c0 is the cycle in which the record's first word was at
the ``rx_data`` pins. ``lock_lost`` and ``records_clear`` clear ``rec_valid`` and cancel a record in progress. A
record in progress is also cancelled when ``hold`` was high in any cycle from its ``word_first`` to its
``line_confirm``.

BIST hold. While ``hold`` is high the packer writes nothing: completed rows are dropped and a pending request is
withdrawn. The pointer keeps counting.

Reference timing
----------------

``ref_timing`` registers the three strobes next to their pins and drives the timing bus. Let r be a cycle in which
``ref_word`` is high at the pin, and r0 a cycle in which ``ref_word`` and ``ref_line`` are both high.

.. list-table::
   :header-rows: 1

   * - signal
     - definition
   * - ``word_tick``
     - high in cycle r+1
   * - ``line_tick``
     - high in cycle r0+1
   * - ``ref_line_num``
     - from cycle r0+2: 1 when ``ref_frame`` was high at r0, else the previous value plus one (saturating at
       2,047); 0 from reset to the first frame
   * - ``slots_since_line``
     - in cycle t, the number of ``word_tick`` pulses in cycles r0+1 to t-1 since the latest ``line_tick``,
       saturating at 63
   * - ``line_length``
     - from cycle r0+2: the number of reference words in the line that ended at r0
   * - ``decide_tick``
     - high in cycle r0 + ``DECISION_DELAY`` (32)
   * - ``pop_tick``
     - high in cycle r + ``OUTPUT_LATENCY`` - 4 (r + 44)
   * - ``pop_line_num``, ``pop_word_idx``
     - in a ``pop_tick`` cycle, the reference line number and word index (0 is the first EAV word) of the word that
       pops. Before the first ``line_tick`` after reset, the first reference word has index 1, in line 0.
   * - ``tx_tick``
     - high in cycle r + ``OUTPUT_LATENCY`` - 1 (r + 47)

Alignment
---------

Decision. In each ``decide_tick`` cycle every read side decides for the line that started at r0. The input is in
range when ``rec_valid`` is set, ``force_out`` is low, ``rec_line`` equals ``ref_line_num`` and the lead
``rec_count - slots_since_line`` lies between 0 and 700. Otherwise it is out of range for that whole line. The lead
is then the number of reference word slots from the cycle the record's first word reached the pins up to, not
including, the reference line start. It is never a difference of ring pointers, so leads of 768 words and more do
not alias. An input that lags the reference (negative lead) is out of range. The packer keeps one record, so a lead is in
range only while the next line's record is not yet made at the decision: the lead must also be less than the line
length less about 11 words. Every HD format (1,650 words a line and more) meets this for leads up to 700.

The last decision and its lead show in the status registers (STATUS_A bit 30, STATUS_B bits 26:16, 7FFh when the
lead is negative or no record is valid). ``force_out`` clears bit 30 at once.

Segments. A read side produces one word stream. Each reference line is one segment of it. An in-range segment
reads the ring from the record's row and position. An out-of-range segment is ``BLACK_WORD`` (Y = 040h, C = 200h).
It makes no SRAM access and takes no place in the buffer. From the cycle after each ``line_tick`` (r0 + 2, when
``line_length`` holds the line that just ended) the in-range segment being fetched is ``line_length`` words long, and
the read side fetches no word beyond it.

Continuation. A locked input in the reference's format has lines as long as the reference's, so its next record
starts exactly where the segment being fetched ends. The decision tests this: the record must lie as many words
beyond the fetch pointer as the old segment has still to fetch (at most 15). Such a segment continues the stream. The words of the last row read that lie past the old segment become the new segment's first words, and no
row is read twice. An in-range segment that does not continue an in-range segment starts afresh. At the decision
the read side empties its buffer and requests the new segment's first row at once. The old segment's words that
would pop after the decision cycle and before the new segment's first word are ``BLACK_WORD``. That is at most 8
words (the pops of 11 cycles) at the end of active video, and it happens only for an input whose line length differs from the reference's.
It keeps the new line's EAV and the read-ahead timing intact.

Read ahead. The read side requests whole rows. It holds words in three places: one row in flight, the row register
(the row that landed last) and the read-ahead buffer of ``RAB_DEPTH`` words. It decides in cycle t to raise
``rd_req`` in cycle t+1 when it holds at most ``RAB_DEPTH`` words after that cycle's pop, so a landing row always
finds the row register empty. ``rd_req`` stays high until ``rd_gnt``, unless a new segment that starts afresh or
``force_out`` withdraws it (the lost-place term of the RTL never acts, see Faults). It rises no earlier than 4 cycles after it last rose, and this pace bounds
the write wait. A request withdrawn before its grant does not count toward the pace. A row read lands in ``rd_data`` (the bank's
read-data register) three cycles after its grant, with ``rd_valid``. Each row carries its lap in bits 63:60. A
landing row was written in this lap when, at its grant, the packer's rows written (Packer and ring) hold its row
counter and its lap field equals the lap that the read side expects. Any other row was not written in this lap: a
row of another lap, or a row that holds what the macro held after reset or the background of a BIST run, whatever
its lap field. The row register takes it as three ``BLACK_WORD``, and it sets ``stale`` (STATUS_A bit 29). For an input that keeps sending, such a row would be
read before its write was granted, or after the next lap's write, and it fails an assertion. The scheduling section
shows that this never happens for an input that keeps sending, at leads of 0 to 700 words. An input that stops in
mid-line leaves its later rows unwritten: the rest of that line leaves as ``BLACK_WORD`` from the first row that it
did not complete, bit 29 is set, and no assertion fails. The assertion tells the two apart by the input's word
strobe, which a running input never holds low in two consecutive cycles.

Output. In each ``pop_tick`` cycle the read side loads ``out_word`` with the next word of its stream. The word comes
from the buffer's head, or from the row register when the buffer is empty. Word k of reference line N thus leaves
``out_word`` for the crossbar in cycle r + 45, where r is the cycle of word k's ``ref_word``, and reaches ``tx_data``
with ``tx_valid`` in cycle r + 48 (``OUTPUT_LATENCY``). The first word of a line pops exactly ``OUTPUT_LATENCY`` - 4
- ``DECISION_DELAY`` = 12 cycles after its decision, so the read side changes segment by a timer, not by counting
words. From reset to the first such change ``out_word`` is ``BLACK_WORD``.

Faults. A pop that finds no word of its segment is an underflow. ``out_word`` takes ``BLACK_WORD``, STATUS_A bit 28
is set and an assertion fails. Every buffered word carries a one-bit segment tag. The tag changes only when a
segment starts afresh, and that start empties the buffer, the row register and the row in flight. The read side's
``lost`` check (a head word of another tag when a segment starts, which would empty the buffer and send
``BLACK_WORD`` until the next segment) therefore never fires: a word of the old segment that is still at the head at
a continuation carries the current tag and pops as the new segment's word. ``force_out`` empties the buffer, stops
reading and sends ``BLACK_WORD`` from the next pop. A write of any value to STATUS_A clears bits 29 and 28.

Proof of the lost flag. ``tests/proof/read_lost.sh`` (run by ``tests/run_own.sh`` as ``proof_read_lost``, 11 s)
proves by k-induction (SymbiYosys ``mode prove``, depth 2, yices) that ``lost`` is 0 in every cycle, at
``RAB_DEPTH`` 3, 4 and 5. The model is ``rtl/read_side.sv`` with its clock gates turned into clock enables:
``tests/proof/gates_to_enables.py`` writes the copy from the RTL at each run, replacing each ``clk_gate`` by
``assign G = enable || test_enable`` and each ``always_ff @(posedge G)`` by ``always_ff @(posedge clk iff G)``, and
stops if ``rtl/clk_gate.sv`` no longer wraps ``sg13g2_slgcp_1``. Two inputs are constrained: ``rst_n`` is low in
the first cycle (the slice starts from reset) and ``scan_en`` is 0 (mode ``func``). Every other input is free in
every cycle: the timing bus (``line_length`` included), ``force_out``, the line-start record, ``rd_gnt``,
``rd_valid``, ``rd_data`` and the register bus, so lock loss, ``records_clear``, ``hold`` and any reference, a line
of more than 8,191 words included, are covered. Six invariants close the induction (``tests/proof/read_lost_props.sv``):
the buffer pointers stay in range and ``wr_ptr`` lies ``fill`` places after ``rd_ptr``; while the latest decision
is in range, the segment being fetched, a kept row in flight, the row register and every held word carry the
decision's tag. A cover task reaches a pop at an in-range line start after a fresh start and after a continuation
(steps 13 and 15). Without the ``scan_en`` assumption the induction does not close (task ``free_scan_en``,
UNKNOWN, which the run requires). Two bad inputs fail as they must: a fresh start that keeps the old tag
(``tests/cases/read_side_tag_kept.txt``, step 13) and a ``flush`` without ``cut``
(``tests/cases/read_side_cut_keeps_words.txt``, step 16).

The ``lost`` logic stays in the RTL as a guard. The proof covers mode ``func`` from reset. A state that is not
reached from reset, such as the state a scan shift leaves when ``func`` resumes without a reset, is outside it,
and there the check re-aligns the stream at the next segment. It costs no function: by the proof it never acts in
``func`` from reset. Mutant 109 of the sign-off mutation run (``rtl/read_side.sv`` line 407, ``lost`` stuck at 0
in ``flush``) changes ``flush`` only in a cycle with ``lost`` = 1, so it is equivalent to the design by the proof,
and no bench can kill it; it is listed with the proof.

Budget. The figures below come from the scheduling section.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - what it covers
   * - record latency, first EAV word at the pins to ``rec_valid``
     - at most 16 cycles (budget)
     - LN1 is at most 10 cycles after the first EAV word; tracker and packer registers
   * - tracker delay, pins to packer
     - at most 10 cycles (budget)
     - the tracker as built takes 2
   * - ``DECISION_DELAY``
     - 32 cycles
     - the record of a lead-0 line is valid 16 cycles before the decision; every row of the first read-ahead
       burst is read at least 12 cycles after its write is granted
   * - decision to the line's first pop
     - 12 cycles
     - the first row of a line that starts afresh is usable 7 to 9 cycles after the decision
   * - ``OUTPUT_LATENCY``
     - 48 cycles
     - ``DECISION_DELAY`` + 12 + 4
   * - ring at a lead of 700 words
     - 768 words
     - a row is read at least 51 cycles (31 words) before the next lap's write of it can be granted

Scheduling
----------

Each bank serves at most one access per cycle. Reads go before writes. The scheduler chooses between the two readers
by turns (the one not granted last wins when both ask), and between the two writers the same way. While ``hold`` is
high it grants nothing. Requests come from registers in their owners, and ``rd_gnt`` and ``wr_gnt`` are
combinational in the cycle of the grant. A grant in cycle g loads the command registers (``men``, ``wen``, ``ren``,
``addr`` = {input bit, row}, ``din``) at the end of g. The macro operates at the end of cycle g+1, its data is
registered at the end of g+2, and ``rd_valid`` of the granted reader is high in cycle g+3. In a cycle without a
grant ``men`` is 0.

The requesters obey two rules, and the proof rests on them.

* A packer completes a row with every third word and requests it from the next cycle until its grant. Three words
  take at least 4 cycles (never three words in three cycles), so rows complete at least 4 cycles apart.
* A read side has one request at a time and holds it until its grant or withdraws it. Its requests that are
  granted rise at least 4 cycles apart.

The word cadence of every input and of the reference keeps the rule of the input cadence section: never three words
in three cycles, never two idle cycles. In addition, the count of words stays within E = 1.5 words of a line of
99/160 words per cycle, which covers a phase accumulator with one word of jitter. The tracker passes a word to the
packer at most 10 cycles after the pins, and a record is valid at most 16 cycles after its first word was at the
pins.

Read wait. A read waits at most 1 cycle. Only the other reader's read can go before it, and the turn then passes
to it.

Write wait. A write waits at most 3 cycles, so it is granted in the fourth cycle of its request at the latest. In
any 4 consecutive cycles the readers are granted at most twice. A read is granted in the first or second cycle of
its request, so one reader's grants are at least 3 cycles apart, and exactly 3 only when the first one waited for
the other reader. Three read grants in 4 cycles would need one reader at both ends of the window after such a wait,
and the other reader, granted just before the window, asks again only at its last cycle. The other writer is granted
at most once before this one, because of the turns. Three grants to others leave one of the 4 cycles, and the
scheduler never leaves a cycle idle while a request waits.

Packer. A row that completes in cycle c requests from c+1 and is granted by c+4. The next row completes in c+4 at
the earliest, and the packer can take it in that cycle. One completed row in the packer's queue is therefore enough,
and no packer overflows.

Read-ahead buffer. Inside a segment a read side decides on a request in a cycle t in which a pop leaves it with
``RAB_DEPTH`` words. ``rd_req`` rises in t+1, the grant comes by t+2, the row lands in t+5 and its first word can pop
in t+6. The ``RAB_DEPTH`` words held pop in t+1, t+3, t+4, t+6 and so on at the earliest, so the row's first word is
needed no earlier than t+6 (``RAB_DEPTH`` 3), t+7 (4) or t+9 (5). Rows of 3 words are asked for 3 pops apart, which is at least
4 cycles, so the pace never delays a request inside a segment. The buffer therefore never runs empty, with 0, 1 and 3 cycles to
spare. A segment that continues the last one adds no read. A segment that starts afresh begins with an empty buffer.
Its first row is asked for in the cycle after the decision, or up to 3 cycles later when the old line's last
request was granted in the decision cycle. It is usable 7 to 9 cycles after the decision, 3 to 5 cycles before the
line's first pop, and the following rows come every 4 cycles while the buffer fills. The cycle model below checks
these boundaries at every row position.

Write before read. A row must not be read before its write is granted, or after the next lap's write is granted.
A read and a write granted in different cycles reach the macro in grant order.

* The first burst. Take a line with lead 0 or more, so its first word reached the pins (c0) no later than the
  reference line start r0, and its decision comes at r0 + 32. The m-th row of the segment is granted at r0 + 34 +
  4(m-1) at the earliest. Its last word is at most word 3m - 1 of the line, which reaches the pins by c0 + 2(3m - 1)
  and is written by c0 + 6m + T + 2 for a tracker delay T (one cycle to request, three to wait). Rows asked for
  before the line's first pop are at most the first three, since a read side asks only while it holds at most
  ``RAB_DEPTH`` words. For m = 3 the read comes 22 - T cycles after the write, so at least 12 cycles at T = 10. In
  the case of a line that starts at a row's second word (rows end at words 1, 4 and 7, ``RAB_DEPTH`` 5) the row with
  word 7 is read at r0 + 42 and written by r0 + 18 + T.
* Later rows. A row whose first word is f is asked for only when word f - ``RAB_DEPTH`` - 1 has popped, at
  r + 44 for that word's reference slot r. The row's last word, at most f + 2, is at most ``RAB_DEPTH`` + 3 slots
  later, which is at most 2(``RAB_DEPTH`` + 3) cycles. At a lead of 0 or more an input word reaches the pins at
  most 4E x 160/99 = 9 cycles after its reference slot. The read therefore comes at least 45 - 9 - 2(``RAB_DEPTH`` + 3) - 4 - T cycles after
  the write: 6 cycles for ``RAB_DEPTH`` 5 at T = 10.
* The next lap. A row is read at the latest 4 cycles before its first word pops, at r + 40. The next lap's write
  of that row needs the input word 768 words later. The input takes at least (768 - 2E) x 160/99 = 1,236 cycles
  for 768 words. At a lead of 700 a reference slot comes at most (701 + 2E) x 160/99 + 4E x 160/99 = 1,148 cycles
  after the input word that it pops. So the next lap's word reaches the pins at least 88 cycles after r, and its
  write is granted T + 1 cycles later at the earliest. The read therefore comes at least 51 cycles (31 words)
  before that write at T = 2.

Check. ``tests/proof/run.sh`` runs two checks. The first is a SymbiYosys proof by k-induction of ``bank_sched``
for every request pattern that keeps the two rules above, including requests withdrawn before their grant and
``hold``: reads wait at most 1 cycle, writes at most 3, no row completes while the last one waits, at most one
grant per cycle, reads go first, no cycle is idle while a request waits, and the command registers and
``rd_valid`` follow each grant. With a read pace of 3 cycles the proof fails, at a packer overflow.

The second is ``tests/proof/sched_check.py``, a cycle model of one bank slice: the scheduler and both read sides
cycle by cycle as the RTL has them, packers with one queued row, records and reference strobes as this
specification defines them, and the ring with every write and read. Its cadences walk between the bounds above, at
random and hugging either bound for random stretches. It runs leads of 0, 1, 6, 100, 400, 700, 701, 768 and 900
words, lines of 131, 200, 1,024 and 2,200 words at every row position, inputs whose lines are 1 or 2 words longer
or shorter than the reference's, and windows of ``force_out``. Every decision and every popped word is checked
against this specification. The model must fail with a scheduler that serves writes first (reads wait 3 cycles
and rows are overwritten before they are read) and with a decision delay of 14 cycles (rows are read before
their writes), and it does.

.. list-table:: Cycle model, ``tests/proof/run.sh --full``: 480 runs for each depth, about 17.8 million pops
   :header-rows: 1

   * - quantity
     - RAB_DEPTH 3
     - RAB_DEPTH 4
     - RAB_DEPTH 5
   * - longest read wait, cycles
     - 1
     - 1
     - 1
   * - longest write wait, cycles
     - 3
     - 3
     - 3
   * - least cycles from a word's landing to its pop
     - 0
     - 0
     - 0
   * - least cycles from a row's write grant to its read grant, tracker delay 10 / 2 cycles
     - 15 / 22
     - 13 / 21
     - 11 / 19
   * - least cycles from a row's read grant to the next lap's write grant, tracker delay 10 / 2 cycles
     - 78 / 70
     - 78 / 70
     - 78 / 70
   * - in-range lines (continuing / starting afresh), out-of-range lines
     - 16,444 / 11,099, 29,433
     - 16,405 / 11,082, 29,489
     - 17,000 / 10,927, 29,049

No underflow, stale row, packer overflow, row register collision or lost place occurs in any run. The least
landing-to-pop figure of 0 cycles means that some word becomes usable in the cycle it pops, which the design allows
(the bypass from the row register). The write-to-read figures stay above the analytic 6 cycles, and the 70 cycles
ahead of the next lap's write (43 words) stay above the analytic 51. The unit benches in ``tests/unit/read`` check
the same rules on the RTL. The scheduler's bench also checks the turns: when both readers, or both writers, ask in
one cycle, the one not granted last is served.

Crossbar and outputs
--------------------

Each ``xbar_group`` selects four outputs from the 32 ``out_word`` registers in two register stages, so a word in
``out_word`` in cycle c is in the output register (``tx_data``) in cycle c+3. The select of every stage travels with
its word.

Each ``out_lane`` holds a shadow map and an active map (an input number, 0 to 31) and a switch line (1 to 2,047).
In a ``pop_tick`` cycle with ``pop_line_num`` equal to the switch line and ``pop_word_idx`` equal to
``SWITCH_WORD`` (8, the first word after CR1), the active map takes the shadow map. The word that pops in that cycle
and every later word come from the new source. Every line's CRC words therefore cover words of one source. The
switch line is the one that SMPTE RP 168 (Definition of Vertical Interval Switching Point for Synchronous Video
Switching), Annex A, gives for the format; the software writes it.

An output whose source is unlocked, out of range or held by BIST carries ``BLACK_WORD`` for that line, at the
reference cadence. ``tx_valid`` follows the reference cadence whatever the source.

Register port
-------------

A four-phase handshake on ``reg_clk``: the host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
held; the slice raises ``reg_ack`` with ``reg_rdata``; the host lowers ``reg_req``; the slice lowers ``reg_ack``.
Request and acknowledge cross by ``sync_2ff``; address and data are registered on ``reg_clk`` and taken on ``clk``
as qualified data. On ``clk`` the port drives a register bus: ``bus_we`` or ``bus_re`` high for one cycle with
``bus_addr`` and ``bus_wdata``. Each unit decodes its own registers. In the cycle after ``bus_re`` each unit drives
its read bits on its ``bus_rdata`` (zero unless addressed). The top ORs them in one pipeline stage: column g's
register takes the OR of bank slices 4g to 4g+3 and out lanes 4g to 4g+3, which lie in channel pair g, and one
register takes the BIST controller's. The port captures the OR of these five registers one cycle later (state
``BUS_PIPE``, then ``BUS_CAPTURE``). A read thus takes the register's value in the ``clk`` cycle after
``bus_re``, as before. The OR over the whole die in one cycle missed setup at the slow corner by 0.66 ns after
placement (``runs/placement_unfenced.rst``).

Status fields. STATUS_A (000h + i) holds locked in bit 31 and the adopted line number in bits 10:0 (from the
tracker), in range at the latest decision in bit 30 and the sticky stale flag in bit 29 (from the read side; any
write to STATUS_A clears stale). STATUS_B (020h + i) holds the lead of the latest decision in bits 26:16 (7FFh when
negative or without a valid record) and the line length in bits 12:0. The full map is in ``doc/interface.rst``;
the bit positions are constants in ``xpt_pkg``.

Memory BIST
-----------

BIST starts by a register write. The controller raises ``hold``. Each ``bank_slice`` registers ``hold`` and
``records_clear`` once and feeds its packers, read sides and scheduler from these copies, because the controller
sits in the control island and its wires to the far slices need a whole cycle. Every slice therefore sees both
signals one cycle after the controller. From then on every scheduler stops granting, every packer stops writing and
every read side is out of range. A grant in the cycle before a slice sees ``hold`` still reaches the macro pins one
cycle later, so the controller raises A_BIST_EN four cycles after ``hold``, from one flop in each bank's
``mbist_cmp``, and the macro pins are idle for the two cycles before. After two more idle cycles the controller runs
March C- (10 operations on each of 512 addresses) with a solid background and then with a checkerboard background,
on all 16 banks at once. Exit is the same in reverse: two idle cycles, A_BIST_EN falls, two idle cycles,
``records_clear`` pulses and ``hold`` falls, and the slices see both one cycle later. A run takes 10,251 cycles from
the start write to done, and ``doc/interface.rst`` gives every cycle. No line-start record from before the exit
survives, so every output stays black until its input's next line start has made a new record and the next decision
has taken it. ``sram_bank`` asserts that no access meets a change of A_BIST_EN. ``tests/unit/ctrl`` checks the whole
window, two idle cycles before a change to one after it, at all 16 macros, in its BIST bench and in the top-level
bench's BIST case.

``tests/own/bist_kit`` (``make bist-kit``) runs the BIST on a gate-level netlist with the kit's SRAM and cell models,
read from the kit's path, in Icarus Verilog 13. In it every macro shows A_BIST_EN high for 10,244 cycles and 10,240
consecutive accesses in the order and data of March C-, both backgrounds, and BIST_CTRL reads done and pass. On the
final netlists of ``runs/closure_pass.rst`` (364 s) and ``runs/closure_eco2.rst`` it passes on all 16 banks;
``make bist-kit-fault``, the same run with one cell of bank 5 stuck at 0 (``tests/cases/bist_kit_stuck.txt``), fails
and names bank 5 alone on both.

Size
----

The plan estimated about 34,000 placed standard cells: 10,600 for the trackers and packers, 9,000 for the read
side, 8,600 for the crossbar and 5,700 for the schedulers, outputs, BIST and register port. The synthesized netlist
of the RTL of release 1.3 at ``RAB_DEPTH`` 3 (``build/synth/shorebird_xpt.v``) holds 101,724 standard cells and the
16 macros, 2.99 times the estimate. ``make cell-count`` (``scripts/cell_count.py``) groups the cells by the unit
instance in their names.

.. list-table:: Standard cells by unit group, synthesized netlist at ``RAB_DEPTH`` 3
   :header-rows: 1

   * - group
     - estimate
     - measured
     - ratio
     - flops
   * - trackers and packers
     - 10,600
     - 39,651
     - 3.74
     - 13,856
   * - read side
     - 9,000
     - 46,326
     - 5.15
     - 7,840
   * - crossbar
     - 8,600
     - 5,796
     - 0.67
     - 1,632
   * - scheduler, outputs, BIST and register port
     - 5,700
     - 9,951
     - 1.75
     - 4,044
   * - all
     - 34,000
     - 101,724
     - 2.99
     - 27,372

Buffers and ties are 265 of the 101,724 cells. Every flop is a scan flop (``sg13g2_sdfrbpq_1``, 63.5 um2 in the
Liberty), and the flops are 27% of the cells. The registers follow from the data widths of the specification. The
largest register groups, counted over every instance and bit (``scripts/cell_count.py --registers 30``), are:

.. list-table:: Largest register groups, synthesized netlist at ``RAB_DEPTH`` 3
   :header-rows: 1

   * - register group
     - flops
     - made of
   * - ``u_packer.wr_data``
     - 2,048
     - 32 packers, a 64-bit row to write
   * - ``u_read.buf_word``
     - 1,920
     - 32 read sides, a read-ahead buffer of 3 words of 20 bits
   * - ``u_read.row_data``
     - 1,920
     - 32 read sides, a row register of 3 words of 20 bits
   * - ``u_packer.row_data``
     - 1,280
     - 32 packers, the first 2 words of the row being assembled (``slot0``, ``slot1``)
   * - ``u_xbar.near_word``
     - 1,280
     - the crossbar's first stage: for each of 16 outputs, one 20-bit word from each group of eight inputs
   * - ``u_bank.dout_q``, ``u_sched.din``
     - 1,024 each
     - 16 banks, the 64-bit read data and write data at the macro
   * - ``u_read.out_word``, ``u_tracker.word``
     - 640 each
     - 32 inputs, a 20-bit word
   * - ``u_read.bus_rdata``, ``u_tracker.bus_rdata``
     - 448 each
     - 32 inputs, the register bus read data, 14 bits that are not constant
   * - ``u_tracker.count``, ``idle_count``, ``length``; ``u_read.seg_count``
     - 416 each
     - 32 inputs, 13-bit counters of words and cycles (lines of up to 4,125 words)

The flops explain the trackers and packers. Per input, a tracker holds 194 flops in 699 cells and a packer 191
flops in 344 cells (``build/synth/stat_instances.txt``, instance ``g_slice[0].u_slice.g_input[0]``). The read side
is the furthest over its estimate. A read side holds 1,394 cells, 243 of them flops, against the plan's 281 cells
(9,000 over 32 inputs). The other 1,151 cells are its logic: the line decision, the read pointer and lap check, the
segment tags and the selection of the popped word. In the first full synthesis a read-ahead word cost about 1,200
cells (``runs/cell_count.rst``: 1,028 from depth 3 to 4 and 1,381 from 4 to 5), against the plan's 2,200. Depth 3
is the smallest that the scheduling proof allows, so it gives the fewest cells.

After routing, the frozen RTL's block held 136,649 placed standard cells (``doc/cell_sources.rst``, final
database of ``runs/back_outline.rst``). 92,383 come from synthesis: the synthesized cells less its 234 tie cells, which
placement replaces. The flow adds the other 44,266: 16,223 for electrical repair, 10,055 for the clock tree, 5,058
for hold repair, 4,723 for the scan-enable tree, 3,633 tie cells, 1,843 for the reset trees, 1,585 antenna diodes,
1,085 port buffers and 61 for setup repair.

Release 1.0 holds 134,459 placed standard cells after routing, the core instances other than fill cells
(``runs/release_1_0.rst``, ``doc/cell_sources.rst``). Release 1.1 keeps its RTL, outline, pins, grid and placement
and rebuilds the clock network. The table gives both after routing.

.. list-table:: Placed standard cells after routing, release 1.0 and release 1.1
   :header-rows: 1

   * - cells
     - release 1.0
     - release 1.1
   * - placed standard cells, fill cells aside
     - 134,459
     - 130,736
   * - clock-tree cells
     - 9,679
     - 3,204
   * - clock gates and their copies
     - 675
     - 5,157
   * - hold repair cells
     - 4,232
     - 424

The counts are queries on ``final/shorebird_xpt.odb`` (``runs/release_1_0_clock_power.rst``). The clock network is
every instance with an output pin that carries a clock, the set of sign-off's power groups (``make clock-power``,
``scripts/clock_power.tcl``). The clock-tree cells are the clock network less the clock gates and their copies.
Release 1.0's count also leaves out the nine repair buffers ``wire23302`` to ``wire23310`` on the ``clk`` port net,
which ``doc/cell_sources.rst`` counts as electrical repair: 10,363 less 675 less 9. The hold repair cells are the
instances named ``holdN`` (release 1.0: 4,227 ``sg13g2_dlygate4sd3_1``, 2 ``sg13g2_buf_8`` and 3 ``sg13g2_buf_16``).
The release 1.1 counts are those of its final database (``runs/release_1_1.rst``); its first pass held 130,435
standard cells, 3,115 clock-tree cells, 5,150 gates and copies and 453 hold cells
(``runs/release_1_1_first_pass.rst``). At the clock tree stage release 1.1 holds 127,873 instances, macros included,
with 5,157 clock gates and copies and 381 hold delay cells, against 131,039, 675 and 3,430 for release 1.0's
structure. Release 1.1 keeps release 1.0's outline, so its utilization after routing is 50.25% against the 53% of
Floorplan; ``signoff/pending`` lists it (``utilization_after_routing``). Release 1.2 lays out the repaired RTL with the
same flow and outline: 129,846 standard cells after routing, 675 clock gates and 4,478 copies, 416 delay cells and
50.33% utilization (``runs/release_1_2.rst``).

Nothing was padded or cut to meet the estimate. No cell was added to reach a size, and no function was removed or
narrowed to shrink one. The netlist is the RTL at the smallest allowed read-ahead depth. It still holds the
read side's ``lost`` logic, which a proof shows never acts; removing it is an RTL change after the freeze. The
miss against the estimate stands in ``signoff/pending`` (``cells_estimate``).

Constraints
-----------

Each mode has its own constraint file: ``constraints/func.sdc``, ``constraints/shift.sdc`` and
``constraints/bist.sdc``. A mode file creates the clocks and holds the test controls, and then sources
``constraints/common.sdc``, which holds the uncertainty, the derates, the port drivers and loads, the port budgets,
the clock crossings and the reset. Sign-off times the three modes (``signoff/shorebird_xpt.toml``), and the hand-off
views take ``constraints/func.sdc``. The back end's repair sessions read a copy of the functional constraints with
``scan_en`` and ``test_mode`` free (``build/back/sdc/flow.sdc``, written by ``flow/cts.tcl``), so that their
trees get buffered. That copy is the flow's own and is not a mode. It removes every path from ``test_mode``, which
each mode holds, and the setup check of every path from ``scan_en``: the flow repairs the hold of ``scan_en``'s
paths, and mode shift times their setup at its 40 ns period. It also times the paths from the register bus registers
(``u_reg.bus_addr``, ``bus_wdata``, ``bus_re``, ``bus_we``) to ``clk`` registers against the period less 0.4 ns
(``BACK_BUS_MARGIN``). The register bus reaches every unit across the die through long buffered wires, which
extraction reads slower than the repairs' estimates, so every repair leaves those paths that margin. Sign-off times
them against the period.

Exceptions. The files hold 12 timing exceptions, each with its reason in the comment beside it: six case
analyses in the mode files, and three maximum delays and three hold false paths in ``common.sdc``. None is a
multicycle path or a disabled timing arc, and no false path removes a setup check.

- The case analyses set the mode. ``scan_en`` and ``test_mode`` are held at 0 in func and bist. Shift holds
  ``test_mode`` at 1 and times ``scan_en`` as an input with its 0 to 4.2 ns budget: to the flops' scan enables,
  the clock gates' test enables and the logic that holds the macros' enables low.
- ``scan_en`` reaches registers of both clocks, and its budget counts from ``clk``. To the register port's
  ``reg_clk`` registers and clock gates it crosses the clocks, where the crossing bound of 8.333 ns (clock latency
  not counted) holds it. The budget starts at the mean ``clk`` arrival, so the buffer tree from the port has
  0.475 ns at slow. The placement stage gives those scan enables a tree of their own (``flow/place.tcl``): an
  ``sg13g2_buf_16`` beside the pin on the port's net, ``sg13g2_buf_8`` above and ``sg13g2_buf_4`` at the loads,
  groups of at most 7 within 200 um. The root hangs on the port's net, which ``buffer_ports`` leaves unbuffered
  under case analysis, so the placement's second repair puts it behind five buffers of the tree over all 28,000
  loads. The finish makes each of them that is weaker than ``sg13g2_buf_4`` an ``sg13g2_buf_4``: in release 1.6 the
  pin reaches these scan enables in 2.41 ns at slow, 1.62 ns of it ahead of the root, and mode shift misses by
  1.907 ns at slow (72 endpoints) and is met at typical (``signoff/pending``).
  In bist the flop that drives each macro's A_BIST_EN is held at 1, so that the macros' BIST ports are timed as in
  a March run.
- ``clk`` and ``reg_clk`` are asynchronous. The register port's request and acknowledge cross through two-flop
  synchronizers, and address and data are held while the request is high, so each crossing is bounded to one core
  period (8.333 ns, clock latency not counted) and has no hold check.
- ``rst_n`` is asserted asynchronously and released through a synchronizer per clock, or drives the resets from
  the pin in test mode. Only its delay is bounded (8.333 ns), and it has no hold check.

The table gives the endpoints that each exception covers in each mode, on the synthesized netlist of the RTL of
release 1.2 (``build/synth/shorebird_xpt.v``, ``make doc-tables``).

.. include:: exceptions_table.rst

Sign-off's count. The sign-off run of ``runs/back_outline.rst`` counted 21,202 excepted endpoints of 193,519 timed
endpoints (``runs/signoff.csv``). That run is on the final netlist, after scan stitching, the clock tree, repair
and antenna cells. The table above is on the synthesized netlist, whose flops' scan inputs are still open, so it
has fewer timed endpoints: 116,427 over the three modes. The same generator on the final netlist of that pass finds
65,323, 62,905 and 65,291 timed endpoints in func, shift and bist, 193,519 in all, and the six path exceptions
cover 128, 20,946 and 128 endpoints, summed over the exceptions, 21,202 in all (``runs/exceptions_count.rst``).
Both equal sign-off's figures. The endpoints that the case analyses cover are not in sign-off's 21,202. Most of the
path exceptions' endpoints lie in shift mode, where ``rst_n`` reaches every register with a reset, counted once for
its maximum delay and once for its hold false path.

Floorplan
---------

The slice is a rectangle with its long edges north and south. The 16 macros stand turned in two rows, one along the
north edge and one along the south edge, with a horizontal band of logic between them. The fuse-bank keep-out cuts
into the west end of the band. The figures in this section come from the floorplan stage (``make floorplan``, report
``build/pnr/reports/floorplan.txt``) on the synthesized netlist of the frozen RTL at ``RAB_DEPTH`` 3 (commit
678fe05, ``build/synth``), in the run of ``build/pnr`` with the flow of commit e11ba99 that ``runs/back_outline.rst``
records, unless a sentence names another run.

Outline. The outline is fixed for chip integration at 3,506.40 by 2,506.14 um (8,787,529 um2, ratio 1.3991), within
the limits' goal of 8,840,000 um2 (``die_area_um2``), so that the taps and pins that the top level uses stay put.
It is the die that 53% utilization gave the routed cells of the frozen RTL: ``flow/floorplan.tcl`` summed the
cells' area from that netlist, multiplied it by the cell growth of ``flow/config.tcl`` (1.263: the routed
standard-cell area over the synthesized one in ``runs/back_frozen.rst``, where scan flops, tie cells, the clock
tree, repair, hold and antenna cells took 53% at the floorplan to 66.78% after routing), and solved for the height
that gives 53% at a width of 1.4 times the height (``runs/back_outline.rst``). The floorplan now takes the die as
given (``PNR_DIE_SIZE`` in ``flow/config.tcl``) and fails if its core is not a whole number of sites (0.48 um) and
rows (3.78 um); an empty setting solves for the outline again. Utilization is the standard-cell area over the core
area less the macros' footprints and less the part of the keep-out inside the core. The core lies 10.08 um inside the
east and west edges and 11.34 um inside the north and south edges, so that rows and tracks share the die's origin.
The figures of the table come from the floorplan stage of ``runs/closure_pass.rst`` (RTL of commit e44b654).

.. list-table:: Outline, floorplan stage
   :header-rows: 1

   * - quantity
     - value
   * - standard cells in the netlist
     - 92,649
   * - standard-cell area
     - 2,442,571 um2 (26.4 um2 a cell)
   * - die, width by height
     - 3,506.40 by 2,506.14 um (ratio 1.399)
   * - core
     - 3,486.24 by 2,483.46 um, 8,657,938 um2
   * - macro footprints
     - 16 x 191.34 x 784.48 um, 2,401,638 um2
   * - keep-out inside the core
     - 691.20 by 627.48 um, 433,714 um2
   * - free area
     - 5,822,585 um2
   * - utilization at the floorplan
     - 41.95%
   * - planned utilization after routing (cell growth 1.263)
     - 52.98%

The plan's first outline of 2,510 by 1,795 um assumed 34,000 cells. The netlist has 2.7 times as many
(``runs/cell_count.rst``), so the outline is larger, and the macros cover 27.7% of the core.
``scripts/check_floorplan.py`` holds the floorplan, with the growth measured from the synthesized netlist to the
routed layout of release 1.3 (1.198, ``flow/pnr.mk``), to a utilization of 52% to 54%, and ``make final-check``
holds the measured utilization after routing to 52% to 54%.

Keep-out. The keep-out lies on the west edge, W/5 deep and H/4 tall, from y = 0.525 H to 0.775 H. Its edges snap
outward to the sites and rows, so it spans x = 0 to 701.28 um and y = 1,315.44 to 1,942.92 um (20.0% of W by 25.0%
of H). It is a placement blockage and an obstruction on every metal from Metal1 to TopMetal2, because the top level
routes the fuse wiring through it. It holds no row, no pin and no part of the grid. A row that crosses it keeps only
its part east of it.

Macros. The macros are found by their master, and bank b by its instance path. A turned macro is 191.34 um wide and
784.48 um tall. Each row holds four facing pairs. R90 turns the pin edge east (the west macro of a pair, the even
bank) and R270 turns it west (the east macro, the odd bank), so the pin edges of a pair face each other across a
channel. North channel k holds banks 4k and 4k+1 (inputs 8k to 8k+3). South channel k holds banks 4k+2 and 4k+3
(inputs 8k+4 to 8k+7). The south row starts at the core's west edge and sits on its south edge. The north row starts
100 um east of the keep-out, at x = 801.60 um on the sites, which leaves a channel from the corner north of the
keep-out down to the band (the keep-out blocks every layer, and with the row 4.8 um away the corner's 173 nets to the
band crossed it in global routing, ``runs/back_main.rst``; a 100 um channel overflowed 11% less than a 60 um one on
the placement, ``runs/grt_default_vias.rst``), and stands at y = 1,708.56 um, the highest row boundary inside the
core. Neighbouring pairs stand 4.8 um apart before the macros snap to the sites, and 4.50 to 4.98 um after it
(``build/pnr/grid.odb``). The channels share the rest of each row's width. The macros are fixed on the site grid,
and rows are cut 4.8 um east and west and 3.78 um north and south of each macro.

.. list-table:: Channels and band, floorplan stage
   :header-rows: 1

   * - area
     - extent
   * - north channel, between the pin edges
     - 287.22 um wide, 784.48 um tall
   * - south channel, between the pin edges
     - 484.98 um wide (channels 0 and 1) and 485.46 um wide (channels 2 and 3), 784.48 um tall
   * - band, between the macro rows' cut rows
     - y = 799.60 to 1,704.78 um (905.18 um)
   * - band west of the north row, below the keep-out
     - y = 799.60 to 1,315.44 um (515.84 um)
   * - north-west corner, above the keep-out
     - x = 10.08 to 801.60 um, y = 1,942.92 to 2,494.80 um
   * - channel between the keep-out and the north row
     - x = 701.28 to 801.60 um (100.32 um)

Pins. Each pin is placed on its track at an evenly spread position of its span, and the layers alternate. The east
pins stand in the order of the table from the south.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - span
     - layers
   * - north
     - ``rx_data``, ``rx_valid`` of inputs 0 to 3
     - over the north-west corner
     - Metal2, Metal4
   * - north
     - of inputs 4 to 7
     - over north channel 0
     - Metal2, Metal4
   * - north
     - of inputs 8k to 8k+7, k = 1 to 3
     - over north channel k
     - Metal2, Metal4
   * - south
     - ``tx_data``, ``tx_valid`` of outputs 4k to 4k+3
     - under south channel k
     - Metal2, Metal4
   * - east
     - ``scan_in``, ``scan_en``, ``test_mode``, ``ref_word``, ``ref_line``, ``ref_frame``, ``rst_n``, ``clk``,
       ``reg_clk``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``scan_out``
     - along the band, y = 799.60 to 1,704.78 um
     - Metal3, Metal5

Input i's pins run ``rx_data[20i]`` to ``rx_data[20i+19]`` and then ``rx_valid[i]``, inputs in order from the west.
Output k's pins run the same way. Inputs 8k+4 to 8k+7 serve south banks, and their words run down north channel k
and across the band. North channels 1 to 3 carry 168 pins in 287.22 um, 1.71 um apart on average, which is the
densest span.
The supply taps are in the power grid section.

Regions. The plan's regions (north-west corner, north channel k, south channel k, the band's column for each
channel pair, the control island) are boxes for a table of densities; placement does not fence them. With the
plan's assignment north channels 1 to 3 would hold their cells at 90% of their rows and the south channels at 73%
(``build/pnr/reports/regions_planned.txt``; 81% and 73% in ``runs/placement_unfenced.rst``), and
fenced placements failed legalization. ``doc/floorplan.rst`` gives the boxes and the placement method. The plan's
60% holds before the clock tree, and the place stage judges it there (``make place-check``, ``scripts/region_table.py``). After the placement of ``runs/closure_pass.rst``
the cells fill 47.2% of all rows, and no region is over 60% (densest 58.0%, north channel 2;
``build/pnr/reports/regions.rst``). ``make final-check`` reports the densities after routing beside them
(``build/pnr/final/regions.rst``) and does not judge them: the tree, repair, hold and antenna cells add to every
region.

SRAM output registers. Each A_DOUT pin drives one register (``sram_bank``'s ``dout_q``). ``flow/place.tcl`` puts
that register beside its pin, just outside the macro's 4.8 um halo in the channel, and holds it there through
global placement; legalization moves it at most to a free site nearby. The pins stand 11.24 um apart along the pin
edge, three rows of cells, so the 64 registers of a macro do not meet. Placed freely, a register of the pass of
``runs/back_outline.rst`` lay far enough from its pin that A_DOUT[61] of bank 10 drove 76 fF against the macro's
64 fF limit; beside the pin, the read path from the macro's clock also ends at the pin edge.

Routing layers. Signals route on Metal2 to Metal5, clocks on Metal3 to Metal5. The global router keeps 35% of
Metal2's tracks, 50% of Metal3's and 85% of Metal4's, and all of Metal5's. Over a turned macro Metal5 is the only
horizontal layer, and the global router charges the macro's Metal4 obstruction stripes, which run across Metal4's
direction, against the Metal5 tracks above: before any net is routed it counts 13.6 of the 17 tracks of a 7.2 um
tile as used, and 15.4 in one column 44 to 52 um from the pin edge, against 5.1 with the Metal4 obstruction taken
out of a copy of the LEF (``runs/closure_grt_capacity.rst``). The overflow of the earlier passes lay in those
columns. With Metal5's adjustment at 0 instead of 0.15, the placement's congestion route overflows 239 instead of
692 (``runs/closure_pass.rst``, ``runs/back_outline.rst``).

Clock tree
----------

``clk`` enters on the east edge at the band. The plan runs its trunk west along the band, with a branch up each
north channel and down each south channel, and clocks each macro early by a designed skew. ``reg_clk`` has a small
tree of its own at the east end.

What the flow builds. ``flow/cts.tcl`` with ``flow/clock_structure.tcl`` (``BACK_CLOCK_STRUCTURE=leaf``, the
default) builds ``clk`` as the designed structure of release 1.1, in these steps. Each step finds its objects by
query: the macros by master, the pin edges by orientation, the band between the macro rows, the keep-out by its
placement blockage, the clock gates by their GCLK pin. The runs that chose each setting are in
``runs/clock_leaf_structure.rst`` (clock tree stage, slow corner, placement parasitics). The counts below are those
of the clock tree stage of release 1.1's second pass (``runs/release_1_1.rst``, ``build/back/cts.log`` and
``build/back/reports/``); where the first pass differs, its figure is given beside them.

* It walks each clock from its port through buffers and clock gates and removes every buffer that placement left on
  a clock net (``runs/back_placed_clock_buffers.rst``), and takes A_CLK and A_BIST_CLK of the 16 macros off the
  clock net.
* The floorplan gives 13 regions: north channel k and south channel k between the pin edges, band column k between
  the south channels' middles (east of the keep-out for column 0), and the corner north of the keep-out.
* Every ``clk`` register gets a leaf cell at the centre of a small cluster of registers. A gated register's leaf
  cell is its clock gate or a copy of that gate. An ungated register's leaf cell is a leaf buffer. The registers of
  each clock gate, and the ungated registers, are first split by the region that holds them (or the nearest one).
  Each group is then halved along the longer side of its box, in parts that fill whole clusters, until every part
  is within its register count and its estimated load. The estimate takes 3.0 fF for each flop clock pin
  (``sg13g2_sdfrbpq_1``: 2.94 fF at typical) and, for the wire, a capacitance for each um of the star from the
  cluster's centre to each pin that depends on the pin count: 0.212, 0.179, 0.151 and 0.146 fF/um for 2, 3, 4 and 5
  pins, 0.138 fF/um for more. These are the 95th percentiles of routed wire capacitance over star length at typical
  on the gate copies' nets of the first pass of release 1.1 (``runs/leaf_wire_load.rst``); a net of few pins detours
  more per um of star. The first pass took 0.15 fF/um for every net, and 9 of its routed leaf nets carried over
  30 fF.
* A clock gate's clusters hold at most 6 registers and 30 fF (``BACK_GATE_LEAF_LOADS``, ``BACK_GATE_LEAF_FF``).
  The gate sets this limit. ``sg13g2_slgcp_1`` is the kit's only clock gate with a test enable and cannot be
  upsized, and its GCLK reaches the 0.150 ns clock-pin transition limit at typical at about 35 fF. The gate moves to
  the centre of its first cluster, and a copy (``<gate>_copy_<k>``) drives each further cluster from its centre. A
  copy has the gate's master and its CLK, GATE and SCE nets. Every copy therefore opens in shift, and the scan
  chains and their order do not change. ``build/back/reports/cts_gate_leaves.tsv`` lists each gate with its
  registers and clusters.
* Idle clock gates stay at the root of their registers. A copy clocks its latch on every cycle, whether its enable
  is high or not: 1.78 uW a copy at typical on release 1.5's sign-off workload, and the tree above drives its 5.0 fF
  clock pin. On that workload the gated clocks of 256 gates toggle on under 1% of the ``clk`` cycles: the trackers'
  number, length and predict gates, the packers' record, start and pending gates, the BIST comparators' command
  gates and the output lanes' switch, active and shadow gates (``BACK_IDLE_GATES``, patterns of instance names).
  These 256 gates and their 1,273 copies took 2.72 mW of release 1.5's 68.03 mW clock network
  (``runs/release_1_6.rst``). The registers
  of such a gate are cut as the ungated registers are (8 registers and 60 fF, below), and each cluster gets an
  ``sg13g2_buf_4`` leaf buffer (``clock_idle_leaf_<n>``). The leaf buffers are then cut as a copy's registers are,
  with the buffer's input capacitance in place of a flop's clock pin, and the gate and its copies drive them.
  Release 1.6 has 256 idle gates and 240 copies of them over 903 leaf buffers for 5,136 registers
  (``build/back/reports/cts_idle_gates.tsv``).
* The ungated registers' clusters hold at most 8 registers and 60 fF (``BACK_LEAF_LOADS``, ``BACK_LEAF_FF``). Each
  is driven by an ``sg13g2_buf_4`` leaf buffer (``BACK_LEAF_MASTER``, ``clock_leaf_<region>_<k>``) at its centre.
  With budgets of 30 fF for a copy and 40 fF for a leaf buffer (run leaf 2), the clock-pin transition at typical was
  at most 0.142 ns behind a copy and 0.056 ns behind a leaf buffer, so the leaf buffers take 60 fF.
* The stage makes 4,477 copies of the 675 clock gates and 1,715 leaf buffers (first pass: 4,471 and 1,789). Clusters cut by span alone (40 um for
  a copy, run leaf 1) gave 6,912 copies of 2.3 registers each, because the registers of one gate lie far apart
  (median box width plus height 177 um, ``runs/release_1_0_clock_gates.tsv``).
* ``reg_clk`` takes the same leaf cells: the register port's clock gate and 5 copies drive its 32 gated registers,
  and 4 leaf buffers (``reg_clock_leaf_<region>_<k>``) its 32 ungated ones. In the first pass the ``reg_clk`` tree
  had the gate for a sink and ``-no_insertion_delay``, and its gated registers arrived up to 0.59 ns after the
  ungated ones at slow (``runs/release_1_1_first_pass.rst``).
* Each region gets an ``sg13g2_buf_16`` branch driver: at the channel's mouth on the band for a channel, at the
  box's centre otherwise. Every leaf cell moves to the branch of the region that holds it, or the nearest one.
* The tool's clock tree synthesis builds one tree below each branch driver, with the leaf cells for its sinks, and
  the tree of ``reg_clk`` (``-clk_nets``, 14 roots: 13 branches and ``reg_clk``). The copies' gated nets are leaf
  nets and get no tree. Every register therefore lies one leaf cell below its branch's tree,
  gated or not. The arguments are ``-root_buf sg13g2_buf_16``, ``-buf_list {sg13g2_buf_4 sg13g2_buf_8}``,
  ``-tree_buf sg13g2_buf_8``, ``-sink_clustering_enable`` with 7 sinks within 150 um (``BACK_LEAF_FEED_LOADS``) and an
  ``sg13g2_buf_4`` sink buffer, ``-distance_between_buffers 500``, ``-repair_clock_nets``, ``-apply_ndr none``, ``-dont_use_dummy_load``
  and ``-no_insertion_delay``. Every sink is a leaf cell of about 4 to 5 fF at its clock input, so the tree needs
  neither dummy loads (release 1.0's took 4.40 mW, ``runs/release_1_0_clock_power.rst``) nor the sinks' insertion
  delays. ``sg13g2_buf_4`` sink buffers instead of ``sg13g2_buf_8`` took the clock network from 69.284 mW to
  64.371 mW (runs leaf 6 and leaf 7). An ``sg13g2_buf_8`` root saved 2.2 mW more but raised the mean arrival by
  0.124 ns and the spread to 0.495 ns (run leaf 7b), so it is not used. Clock wires are routed on Metal3 to Metal5.
* A trunk of ``sg13g2_buf_16`` runs from a root buffer at the ``clk`` pin west along the band's middle (y = 1,252.19
  um) to the middle of the branch drivers' span, and from there west and east, one buffer per 600 um at most
  (``BACK_TRUNK_STEP``): 8 buffers and 5 nodes. Each branch driver hangs on the trunk node nearest it in x, so that
  the branches are balanced by construction to within the trunk's east-west spread.
* The tree builder's repair of long clock wires buffers the port net while that net still runs across the die to
  the branch drivers. Once the trunk feeds the branch drivers, those buffers drive nothing. Every buffer below the
  port net whose output reaches no load is removed with its output net. Release 1.1 removes 9. Release
  1.0 kept 9 such ``sg13g2_buf_16``, which took 0.37 mW (``runs/release_1_0_clock_power.rst``).
* It cuts the clock nets that break the fanout or transition limits, as described below.
* An idle gate's registers sit one leaf buffer below the gate, about 0.2 ns later at slow than a copy's registers.
  Each idle gate cell's clock input moves up its tree, by up to 3 buffers and within 400 um (``BACK_IDLE_CLIMB``,
  ``BACK_IDLE_REACH``), to the node at which its registers' mean arrival comes closest to that of the branch's other
  registers, where the node's net has room under its load limit. Three passes measure again. The tree's upper nets
  mostly drive 8 loads already, so a gate cell still more than 0.10 ns late (``BACK_IDLE_LATE``) is fed from its
  branch driver's net. The late gate cells of a branch are cut into groups of up to 8 within 400 um
  (``BACK_IDLE_FEED_REACH``), each group gets an ``sg13g2_buf_8`` feed at its centre, and up to 8 feeds hang on an
  ``sg13g2_buf_16`` root beside the branch driver (``clock_idle_feed_<branch>_<k>``). A fed gate cell that then comes
  early gets ``sg13g2_buf_2`` delay buffers between its output and its leaf buffers (``clock_idle_delay_<n>``,
  counted at 0.15 ns each), where the clock runs only while the gate is enabled. A tree buffer whose loads all moved
  is removed. Release 1.6 feeds 151 gate cells through 55 feeds on 13 roots and puts 261 delay buffers below them,
  and removes 3 tree buffers (``build/back/reports/cts_idle_feeds.tsv`` and ``cts_idle_late.tsv``).
* Delay buffers (``sg13g2_buf_2``) ahead of each branch driver balance the branches' mean register arrival to
  within 0.04 ns (``BACK_BRANCH_TOLERANCE``): one buffer on each early branch, then as many as its deficit over the
  measured delay of one buffer, then a third pass.
* It hangs each macro's clock pins on a tap buffer, driven by a feed buffer at a node of the macro's branch or of
  the trunk, as described under SRAM clock advance.
* The feed buffers load their nodes, so the branches are balanced a second time, to within 0.06 ns
  (``BACK_BRANCH_TOLERANCE_AGAIN``). That is about half a delay buffer, so the target does not rise with each pass.
* The tool's tree reaches a few leaf cells through fewer buffers than the rest. Each leaf cell whose registers'
  mean arrival lies more than 0.12 ns (``BACK_EARLY_LEAF``) before the mean of all ``clk`` registers gets an
  ``sg13g2_buf_2`` ahead of its clock input (``clock_late_<n>``, ``build/back/reports/cts_early_leaves.txt``). Run
  leaf 7 had no such buffers, and 43 of its 25,708 registers came more than 0.15 ns before the mean. The release
  1.1 pass delays 57 leaf cells (first pass: 12).
* Three passes correct the SRAM taps with the tap delay measured on each macro.
* It repairs timing and hold with margins of 0.1 ns for setup and 0.06 ns for hold. Legalization may move a new
  cell up to 600 um in x and in y. In release 1.1's second pass the repair adds 381 hold delay cells (first pass: 361), where
  release 1.0's clock tree stage added 3,430. It ends with setup +0.042 ns at slow and hold +0.065 / +0.059 ns at slow
  / fast on placement parasitics (``build/back/reports/cts_timing.txt``).

Release 1.0's structure. ``BACK_CLOCK_STRUCTURE=trunk`` builds the structure of release 1.0
(``runs/closure_eco2.rst``). Each of the 675 clock gates moves to the centre of its registers and is not copied.
The tool builds a tree below each branch driver and below each clock gate (689 roots), with ``sg13g2_buf_4`` and
``sg13g2_buf_8``, registers clustered by 8 within 60 um, dummy loads and balanced levels. The trunk, the net cuts
(222 nets with 564 buffers), one balance of the branches (69 delay buffers) and SRAM taps hung directly on nodes of
their own branch follow. After routing and the closing ECO its ``clk`` arrivals are 3.155 / 3.614 / 4.827 ns (min /
mean / max) at slow, a spread of 1.671 ns (``make clock-final``). The ungated flops alone spread 0.464 ns. The flops
behind clock gates spread 1.625 ns and arrive 0.378 ns later on average, because each gate roots a tree that the
tool does not balance against its branch (``runs/closure_eco2_clock_groups.rst``). ``BACK_GATE_ADVANCE`` and
``BACK_GATE_CLONE_REACH`` add the gate roots and gate copies of two further attempts on that structure
(``runs/clock_gate_roots.rst``). At the clock tree stage the better of them spread 0.865 ns with a mean of
4.126 ns. Both settings are off by default.

``BACK_CLOCK_STRUCTURE=tool`` builds one tree over every sink instead, as every run before
``runs/closure_pass.rst`` did. After routing that tree's ``clk`` arrivals spread from 2.615 to 6.155 ns at slow,
and one clock gate stood 400 um from the first buffer of its tree, so that it drove 531 fF (``runs/back_outline.rst``).

Clock nets over the limits. The Liberty's fanout limit of 8 holds on clock nets too. Sign-off allows 0.150 ns of
transition at a clock pin at the typical corner. The flow cuts every clock net with more than 8 loads, and every
net that reaches a clock pin more than 250 um from its driver (``BACK_CLOCK_REACH``, Manhattan distance between cell
centres). The net's loads are cut by location into groups of at most 8 loads that span at most 250 um (width plus
height). Each group gets a ``sg13g2_buf_8`` at its centre, so every load of the net stays one stage deep. A net that
still drives more than 8 group buffers is cut again by fanout alone. In release 1.0 the tree builder left gated
trees of 60 to 72 registers with a root buffer that drives 16 loads, and leaf nets whose registers lie 550 to
1,080 um from their driver (``runs/back_clock_split.rst``), and 222 nets were cut with 564 buffers
(``runs/closure_pass.rst``). Leaf clusters hold at most 8 registers within their load budget. A net that feeds
leaf cells is cut at 7 loads instead of 8 (``BACK_LEAF_FEED_LOADS``), so that a gate copy that the finish adds after
routing hangs on the net of the copy that it splits, at the same delay, within the fanout limit. In the first pass
those nets drove 8 loads, and the finish hung two copies on upper tree nets, which came 0.32 to 0.37 ns early
(``runs/release_1_1_first_pass.rst``). The second pass cuts 6 nets with 12 buffers (first pass: 3 with 6).

Branch balance. The table gives the branches' mean register arrival at the slow corner, on placement parasitics,
at the clock tree stage of release 1.1's second pass: before the first balance, after it, after the SRAM taps and
their feed buffers, and after the second balance (``build/back/reports/cts_branches.tsv`` and
``cts_branches_taps.tsv``).

.. list-table:: Branches of ``clk``, release 1.1 second pass, clock tree stage, slow corner, placement parasitics
   :header-rows: 1

   * - branch
     - registers
     - mean before (ns)
     - delay buffers, first balance
     - mean after (ns)
     - mean after the taps (ns)
     - delay buffers, second balance
     - mean after (ns)
   * - north channels 0 to 3
     - 1,279 / 1,418 / 1,427 / 1,324
     - 2.766 / 2.396 / 2.793 / 2.975
     - 4 / 8 / 4 / 2
     - 3.183 / 3.254 / 3.207 / 3.189
     - 3.286 / 3.358 / 3.325 / 3.232
     - 1 / 1 / 1 / 2
     - 3.391 / 3.464 / 3.448 / 3.450
   * - south channels 0 to 3
     - 1,565 / 2,220 / 1,981 / 1,931
     - 3.016 / 2.923 / 2.970 / 3.228
     - 2 / 3 / 3 / 0
     - 3.238 / 3.217 / 3.275 / 3.201
     - 3.266 / 3.302 / 3.342 / 3.243
     - 2 / 1 / 1 / 2
     - 3.467 / 3.407 / 3.444 / 3.485
   * - band columns 0 to 3
     - 1,337 / 3,368 / 3,487 / 3,386
     - 2.879 / 2.766 / 2.809 / 3.053
     - 3 / 4 / 4 / 1
     - 3.208 / 3.196 / 3.253 / 3.190
     - 3.236 / 3.201 / 3.278 / 3.236
     - 2 / 2 / 2 / 2
     - 3.448 / 3.405 / 3.483 / 3.438
   * - corner
     - 985
     - 3.007
     - 2
     - 3.212
     - 3.238
     - 2
     - 3.439

The branches' means before balancing differ by up to 0.832 ns, from the trunk's east-west spread and the depth of
the tool's tree below each branch driver. The first balance brings them within 0.092 ns with 40 delay buffers. The
feed buffers spread them to 0.157 ns, and the second balance brings them within 0.094 ns with 21 more. One delay
buffer adds 0.115 ns in the first balance and 0.106 ns in the second (first pass: 0.976 ns before, 45 and 18 delay
buffers).

Measured tree. ``scripts/clock_report.tcl`` (one session a corner) gives the arrivals at the registers. At the clock
tree stage of the release 1.1 second pass, after the stage's repair, on placement parasitics at slow: ``clk`` 3.272
/ 3.436 / 3.619 ns (min / mean / max), a spread of 0.347 ns; ``reg_clk`` 0.563 / 0.592 / 0.659 ns; port registers
0.162 ns below and 0.104 ns above the mean (``make clock-tree``, ``runs/release_1_1.rst``). The first pass spread
0.337 ns with a mean of 3.419 ns there (``runs/clock_leaf_structure.rst``).
Release 1.0's structure spreads 1.653 ns with a mean of 3.803 ns at the same stage. On the routed and extracted
layout of release 1.1 (``make clock-final``, ``build/back/reports/clock_final_*.txt``): ``clk`` 3.003 / 3.250 /
3.472 ns (min / mean / max) at slow, 1.905 / 2.080 / 2.239 ns at typical and 1.298 / 1.419 / 1.543 ns at fast;
``reg_clk`` 0.508 / 0.533 / 0.595 ns at slow; port registers 0.242 ns below and 0.146 ns above the mean at slow; the
slowest clock pin 0.217 ns at slow and 0.136 ns at typical; the largest clock-net fanout 10 on two trunk nets, of
which 5 and 6 are cells and the rest antenna diodes. Before the finish delayed one early leaf buffer of branch
``south_0`` (below), ``clk`` spread 0.522 ns at slow (2.950 to 3.472 ns, ``runs/release_1_1.rst``).

Branch balance after routing. The clock tree stage balances the branches on placement parasitics, and routing
changes each branch's delay by a different amount. The first ECO (``flow/eco.tcl``) therefore balances the branches
again on the extracted parasitics at slow, before its repairs. Its target is the least mean that every branch can
reach by removing delay buffers ahead of its driver. A branch whose mean lies more than half a delay buffer from the
target loses or gains that many ``sg13g2_buf_2`` there (``remove_buffers``, ``insert_buffer``). A buffer is removed
only from the driver's end of the chain, only while it drives the next cell alone, and never the chain's first one,
so that no SRAM tap and no trunk net changes. In release 1.4 the target is 3.284 ns at slow, set by branch
``north_1``, and 12 of the 13 branches lose one or two buffers, 14 in all (``build/back/reports/eco_branches.tsv``).

Early leaf cells after routing. The clock tree stage balances on placement parasitics. After routing, the finish
(``flow/finish.tcl``) judges the closing ECO's database at slow on its own extraction: a leaf cell whose registers
arrive more than 0.47 ns (``BACK_FINISH_CLOCK_SPREAD``) before the latest ``clk`` register gets an ``sg13g2_buf_2``
(``finish_late_<n>``) ahead of its clock input, on the same net, where the paths that its registers launch keep
0.15 ns of setup slack at slow and the paths that they capture keep 0.08 ns of hold slack at fast. In release 1.1
it delays one leaf buffer (``clock_leaf_south_0_85``, 8 registers at 2.950 ns; setup 3.299 ns, hold 0.198 ns at
fast). In release 1.4, after the branch balance of the first ECO, it delays none.

Limits after the closing ECO. Each of the finish's judges (slow, typical and fast, each on its own extraction) also
lists the pins within 12% of their Liberty slew or capacitance limit (``BACK_FINISH_LIMIT_MARGIN``), with the
functional constraints and again with ``scan_en`` free and ``test_mode`` at 1, as mode shift holds them. The margin
is sign-off's: at slow it takes the wire capacitance 1.12 times the nominal extraction that the judges read. An SRAM
input near its slew limit gets an ``sg13g2_buf_4`` at its driver that drives the wire to the macro alone
(``finish_sram_in_<n>``), as the closing ECO's buffers do. A driver near its capacitance limit takes the next drive
strength of its cell. A pin that the stage cannot repair is reported and left. The nets that the edits changed then
get their SRAM input diodes. In release 1.6 the closing ECO ended with its two rounds spent, and sign-off on the
layout of a finish that judged only the pins over their limits, with the functional constraints, found slice 10's
A_BIST_DIN[9] at 0.6285 ns against the macro's 0.5952 ns and ``fanout28560/X`` of the ``scan_en`` tree at 304.7 fF
against 300 fF in mode shift (``runs/release_1_6.rst``).

Port registers. Sign-off allows port registers 0.5 ns from the mean arrival with macros. Port budgets count from the
mean arrival. The closing ECO (``flow/eco2.tcl``) puts one ``sg13g2_buf_2`` at the clock pin of each port flop that
arrives more than 0.35 ns before the mean at slow in the flow's extraction, which reads some of them up to 0.147 ns
later than sign-off's. In release 1.0 it delayed 33 flops by about 0.12 ns each, and sign-off's port skew was
0.422 ns at slow (``runs/closure_eco2.rst``). In release 1.1 it delays no flop, and sign-off's port skew is
0.231 ns at slow.

SRAM clock advance. The macro's input hold is long. At the slow corner its Liberty asks 1.06 ns at A_DIN and 0.87 ns
at A_ADDR, at a clock transition of 0.029 ns and a data transition of 0.008 ns. With 0.008 ns on both, A_ADDR asks
0.85 ns. The registers that drive the macro (``sg13g2_sdfrbpq_1``) switch 0.44 ns after their clock. With the macro
clocked with its registers, A_DIN would miss hold by about 0.7 ns on every data pin. We therefore clock each macro
early by an advance a. The hold check at a macro input passes when::

    a + 0.95 t_CQ + t_wire >= t_hold + 0.05 ns

where 0.95 is the early derate and 0.05 ns the hold uncertainty. So a must be at least t_hold - 0.95 t_CQ + 0.05 ns,
before wire. The 5% derate of the clock paths that a macro and its registers do not share takes up to 0.1 ns more at
the slow corner (5% of up to 2 ns). The taps land within about 0.2 ns of their target on placement parasitics. The
flow therefore aims each macro's clock pins 1.0 ns before the earliest register that drives its inputs at slow
(``BACK_SRAM_ADVANCE``): 0.70 ns for A_DIN, 0.1 ns for the derate and 0.2 ns for the landing.

How the flow sets it. After the trunk is built and the branches are balanced, ``flow/cts.tcl`` finds for each macro
the registers that drive its inputs and their earliest clock arrival at the slow corner. It hangs A_CLK and
A_BIST_CLK on an ``sg13g2_buf_8`` tap beside the macro's clock pin. A feed buffer beside the chosen node drives the
wire to the tap: an ``sg13g2_buf_16`` on a trunk node, an ``sg13g2_buf_8`` on a node of the branch. The tap's wire
therefore loads the feed buffer and not the branch. In run leaf 2, taps hung directly on the branches'
``sg13g2_buf_2`` delay buffers drove up to 800 um of wire, and branch ``south_0`` came 0.49 ns later than at its
balance.

* The candidates are the nodes of the macro's own branch (the branch of the region nearest its clock pin) and every
  trunk node. A branch's nodes are its driver, the delay and trunk buffers upstream of it, and the buffers of its
  tree that do not drive registers. In run leaf 4 the first delay buffer of bank 2's branch landed its pin 0.25 ns
  late. A trunk node 1,066 um away came in time (``flow/cts.tcl``).
* Only nodes within 1,200 um of the clock pin (``BACK_TAP_REACH``) count, and only while their net drives fewer than
  8 loads, or fewer than 7 on a net that feeds leaf cells.
* The predicted pin arrival is the node's arrival, plus the tap's delay (0.25 ns before it is measured), plus
  0.25 ns a millimetre of wire from the node to the tap. With 0.4 ns a millimetre (run leaf 6) the trunk nodes
  1,000 um away were rejected, and banks 2, 3, 12 and 13 stayed late.
* The node whose predicted arrival comes closest to the target is taken, and of two nodes alike the nearer. The
  advance is a floor, so a node that would land the pin later than its target is taken only when no other is left.
* After the second balance and the early-leaf buffers, three passes replace the estimated tap delay by the one
  measured on each macro, and set each macro's target again from its earliest input register as it now arrives. A
  tap that moves to another node takes a feed buffer of that node's size.

A_BIST_CLK shares the tap, so the BIST inputs get the same advance. The node is chosen at the slow corner, and the
advance shrinks with the tree's delays at the other corners. ``build/back/reports/cts_sram_taps.tsv`` gives each
macro's node, its advance on the mean of its 155 registers and on the earliest register that drives its inputs. In
release 1.1's second pass six taps hang on trunk nodes and ten on delay buffers of their own branch. Their advance on
the earliest input register is 0.989 to 1.330 ns at slow on placement parasitics (first pass: 0.962 to 1.238 ns,
``runs/clock_leaf_structure.rst``).

Release 1.0's taps (``BACK_CLOCK_STRUCTURE=trunk``) hang directly on a node of their own branch within 800 um, with
0.4 ns a millimetre of wire and no preference for early nodes. There each tap sat on a delay buffer of its branch,
with an advance of 0.45 to 1.25 ns on the earliest register that drives its inputs (``runs/closure_pass.rst``).

Read path. A read leaves A_DOUT 6.31 to 6.73 ns after the macro clock at the slow corner (the Liberty's range over
input transition and load). It is registered in the read-data register next to the macro's pins, with no logic
between. That register captures one period after its own clock, and the macro clock runs early, so the advance adds
to this path's slack::

    slack = 8.333 ns + a - 1.05 t_CO - t_setup - 0.25 ns

with 1.05 the late derate and 0.25 ns the setup uncertainty, before wire and the derate of the unshared clock paths.
The paths into the macro lose the advance. Their setup is at most 0.44 ns (A_MEN, A_WEN) and negative at A_DIN and
A_ADDR, so at the slow corner about 6.26 ns remains for logic and wire after the largest measured advance of
0.926 ns, the register's late clock-to-output and the uncertainty.

.. list-table:: SRAM timing and clock advance per corner
   :header-rows: 1

   * - quantity
     - slow, 1.08 V, 125 C
     - typical, 1.2 V, 25 C
     - fast, 1.32 V, -40 C (macro -55 C)
   * - A_DIN hold, Liberty (ns)
     - 1.06
     - 0.64
     - 0.41
   * - A_ADDR hold, Liberty (ns)
     - 0.87
     - 0.54
     - 0.35
   * - A_MEN, A_WEN, A_REN hold, Liberty (ns)
     - 0.40 to 0.43
     - 0.26 to 0.29
     - 0.18 to 0.20
   * - A_DIN, A_ADDR setup, Liberty (ns)
     - -0.83, -0.61
     - -0.47, -0.35
     - -0.27, -0.19
   * - A_MEN, A_WEN, A_REN setup, Liberty (ns)
     - 0.11 to 0.44
     - 0.08 to 0.28
     - 0.08 to 0.20
   * - register clock-to-output t_CQ, ``sg13g2_sdfrbpq_1``, 0.097 ns clock transition, 23.4 fF (ns)
     - 0.44
     - 0.29
     - 0.20
   * - least advance for A_DIN, t_hold - 0.95 t_CQ + 0.05 ns (ns)
     - 0.70
     - 0.42
     - 0.28
   * - least advance for A_ADDR (ns)
     - 0.50
     - 0.32
     - 0.21
   * - advance on the mean of each macro's registers, routed, release 1.0's structure (``runs/closure_pass.rst``),
       least / mean / most (ns)
     - 1.115 / 1.503 / 1.943
     - 0.705 / 0.948 / 1.210
     - 0.471 / 0.633 / 0.794
   * - advance on each macro's earliest input register, routed, release 1.1, least / mean / most (ns)
     - 1.023 / 1.126 / 1.343
     - 0.641 / 0.707 / 0.844
     - 0.427 / 0.471 / 0.567
   * - A_DOUT clock-to-output t_CO, Liberty (ns)
     - 6.31 to 6.73
     - 3.77 to 4.03
     - 2.32 to 2.48
   * - read-data register setup, ``sg13g2_sdfrbpq_1``, about (ns)
     - 0.34
     - 0.21
     - 0.13
   * - read path slack at the largest t_CO without advance (ns)
     - 0.68
     - 3.65
     - 5.35
   * - read path slack with the mean measured advance of release 1.0's structure (ns)
     - 1.46
     - 4.15
     - 5.69

The Liberty figures are the macro's own views at the three corners. Its fast view is characterized at -55 C, and the
standard cells' at -40 C. The least advance and the read path slack are computed from these figures, not timed. The
routed advance on the mean comes from ``make clock-final`` on the extracted layout of ``runs/closure_pass.rst``,
against the mean of each macro's 155 registers. On that mean every macro's advance is above the least advance for
A_DIN at every corner. Against the earliest register that drives a macro's inputs the advance is smaller by the
spread of those registers. In release 1.0, hold repair put 3 delay cells on A_DIN[51], A_DIN[56] and A_DIN[57] of
bank 15, whose tap was 0.45 ns early against its earliest register on placement estimates (``runs/closure_pass.rst``,
``runs/release_1_0.rst``, ``signoff/pending``, ``sram_input_delay_cells``). At the clock tree stage of the release 1.1
pass no delay cell drives a macro pin (``runs/clock_leaf_structure.rst``). On the routed layout of
release 1.1, no delay cell drives a macro input pin (the same query on ``final/shorebird_xpt.odb``).

``reg_clk``. The same clock tree synthesis run builds the ``reg_clk`` tree as a root of its own, with the arguments
above. Its 64 flops stand beside the ``reg_*`` pins at the band's east end, so the tree stays local: 0.935 to
1.012 ns at slow after routing in release 1.0 (``runs/release_1_0_clock_final_slow.txt``). Release 1.1 gives
``reg_clk`` the leaf cells of ``clk``: 0.508 to 0.595 ns at slow after routing.

Targets. The clock of release 1.1 is held to these targets. The locked limits of sign-off do not change.

* The ``clk`` arrivals at all registers spread at most 0.5 ns, and their mean insertion is at most 3.5 ns, at slow
  on the routed and extracted layout. Both are measured by ``make clock-final`` on late arrivals with the 1.05
  derate, the basis of release 1.0's figures. Sign-off's own clock figures leave the derate out and read about 5%
  lower (a mean of 3.442 ns against 3.614 ns in release 1.0, ``runs/release_1_0.rst``), so no sign-off goal is set
  on them.
* Each macro meets the hold inequality above at every corner, on its earliest input register, by the advance
  alone. No delay cell drives an SRAM net.
* The clock network takes at most 68 mW: sign-off's ``clock_power_mw``, typical corner, workload activity. That is
  15% under release 1.0's 80.4 mW (``runs/release_1_0_clock_power.rst``). A goal in ``signoff/shorebird_xpt.toml``
  holds it.
* The block holds fewer placed standard cells than release 1.0's 134,459. The clock-tree and hold cells are
  reported against release 1.0's 9,679 and 4,232 (see Size).

.. list-table:: Clock targets of releases 1.1 and 1.2
   :header-rows: 1

   * - figure
     - target
     - release 1.0, routed
     - release 1.1, clock tree stage
     - release 1.1, routed
     - release 1.2, routed
   * - ``clk`` spread at slow, ``make clock-final`` (ns)
     - at most 0.5
     - 1.671
     - 0.347
     - 0.469
     - 0.464
   * - ``clk`` mean insertion at slow, ``make clock-final`` (ns)
     - at most 3.5
     - 3.614
     - 3.436
     - 3.250
     - 3.246
   * - delay cells on SRAM nets
     - none
     - 3 (bank 15)
     - none
     - none
     - none
   * - clock network power, typical, workload (mW)
     - at most 68
     - 80.4
     - 64.41 (clock-only estimate)
     - 65.08
     - 64.87
   * - placed standard cells
     - fewer than 134,459
     - 134,459
     - 127,857
     - 130,736
     - 129,846

The clock tree stage figures are those of release 1.1's second pass (``runs/release_1_1.rst``), on placement
parasitics, where release 1.0's structure gives 1.653 ns, 3.803 ns and 79.943 mW at the same stage and the first
pass gave 0.337 ns, 3.419 ns and 62.573 mW (``runs/clock_leaf_structure.rst``). The cell count there is the stage's
127,873 instances less the 16 macros (release 1.0's structure: 131,039 instances). The routed figures are those of
release 1.1's final database; the first pass routed spread 0.583 ns with a mean of 3.243 ns
(``runs/release_1_1_first_pass.rst``). Release 1.2 runs the same clock flow on its own placement
(``runs/release_1_2.rst``).

Power grid
----------

Each rail, ``VDD`` and ``VSS``, enters the slice only at five TopMetal2 taps. The cells' ``VDD`` and ``VSS`` and the
macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` join the two nets. ``VDD!`` and ``VDDARRAY!`` both take 1.2 V, so both
join ``VDD``. ``flow/grid.tcl`` builds the grid on the floorplan database with the settings of ``flow/config.tcl``.
The figures below come from its report (``build/pnr/reports/grid.txt``) and database (``build/pnr/grid.odb``) on
the 92,617-cell netlist of the frozen RTL (commit 678fe05, the run of ``runs/back_frozen.rst``), where W is the die's
width, 3,239.52 um. ``doc/grid.rst`` describes how the grid is built. The outline sized for the routed cells
(``runs/back_outline.rst``, W = 3,506.40 um) has the same grid by the same rules: its taps are centred at x = 584.40,
1,753.20 and 2,922.00 um (VDD 549.40 to 579.40 um and VSS 589.40 to 619.40 um at W/6, and likewise at the others), its
TopMetal1 pairs stand W/30 = 116.88 um apart (n = -4 to 24, and one more VDD strap at x = 3,486.40 um), and its
TopMetal2 pairs 99.02 um apart (``build/pnr/reports/grid.txt`` of that run).

Taps. VDD lies 20 um west and VSS 20 um east of each tap centre. Each tap is 30 um wide and 20 um deep from the
die's edge. A TopVia2 array joins each tap to the TopMetal1 strap of its net that runs under it. The taps are the
block pins of ``VDD`` and ``VSS``.

.. list-table:: Supply taps on TopMetal2
   :header-rows: 1

   * - edge
     - centre
     - VDD, x (um)
     - VSS, x (um)
   * - north
     - W/6 = 539.92 um
     - 504.92 to 534.92
     - 544.92 to 574.92
   * - north
     - W/2 = 1,619.76 um
     - 1,584.76 to 1,614.76
     - 1,624.76 to 1,654.76
   * - north
     - 5W/6 = 2,699.60 um
     - 2,664.60 to 2,694.60
     - 2,704.60 to 2,734.60
   * - south
     - W/6 = 539.92 um
     - 504.92 to 534.92
     - 544.92 to 574.92
   * - south
     - 5W/6 = 2,699.60 um
     - 2,664.60 to 2,694.60
     - 2,704.60 to 2,734.60

Straps. The TopMetal1 pairs stand at W/6 + n W/30, a whole number of pairs (10) to each third of the die, so that a
pair lies under every tap.

.. list-table:: Straps, ``flow/config.tcl`` and ``flow/grid.tcl``
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
     - placement
   * - Metal1
     - horizontal
     - 0.44 um
     - 3.78 um (a row), 7.56 um for one net
     - the rows' rails
   * - TopMetal1
     - vertical
     - 30 um
     - W/30 = 107.985 um for a VDD and VSS pair
     - VDD centred 20 um west and VSS 20 um east of x = W/6 + n W/30, n = -4 to 24 (29 pairs), and one more VDD
       strap at x = 3,219.545 um, from the die's south edge to its north edge
   * - TopMetal2
     - horizontal
     - 30 um
     - 99.42 um for a pair, VDD and VSS centres 49.71 um apart
     - 23 pairs between the taps' bands, VDD 25.00 um from the south edge, VSS 25.19 um from the north edge
   * - Metal5
     - horizontal
     - 2.81 um
     - 44.96 um for a pair, VDD and VSS 5.62 um apart, 9 pairs in each half of a macro
     - over each macro only, on its Metal4 supply pins

Stacked vias join the Metal1 rails to TopMetal1 at each crossing, and TopVia2 joins TopMetal1 to TopMetal2 at each
crossing. Outside the macros Metal5 carries no strap and is left to the signals.

Macro grid. A turned macro's supply pins are Metal4 lines that run east-west, 2.81 um wide, with VDD (``VDD!``
within 38.8 um of the pin edge, ``VDDARRAY!`` over the array) and ``VSS!`` lines alternating 5.62 um apart. The
Metal5 straps lie on every fourth pair of lines. They come in two sets, because the lines shift by 8.835 um at the
macro's middle. The lines are symmetric about the middle, so one set of offsets serves both R90 and R270. Via4
arrays join the pins to the straps, and TopVia1 joins the straps to the TopMetal1 straps that cross the macro. Where
a rail stack's TopVia1 array lies on such a crossing, within the TopVia1 spacing of the strap's own array, the grid
stage removes the rail stack's array: 68 arrays on this floorplan (``build/pnr/grid.log``). The Metal5 tracks
between the straps carry the signals that cross the macros east-west.

Keep-out. No strap, rail or via enters the keep-out (x = 0 to 648.00 um, y = 1,213.38 to 1,799.28 um). The TopMetal1
straps over its width end 3.15 to 6.93 um short of its north and south edges. The W/6 taps (x = 504.92 to 574.92 um)
lie over the keep-out's width but on the die's edges, clear of it. The TopMetal1 pair under them is cut in two by
the keep-out. Its north parts start at y = 1,802.43 um (VSS) and 1,806.21 um (VDD), and its south parts end at
y = 1,210.23 um (VDD) and 1,206.45 um (VSS), in ``build/pnr/grid.odb``. The north W/6 taps feed the TopMetal1
straps above the keep-out, and the south W/6 taps those below it. Both reach the rest of the core through the
full-width TopMetal2 straps north and south of the keep-out. The TopMetal2 straps at the keep-out's height start at
the first TopMetal1 strap of their net east of it, at x = 652.905 um (VSS) and 720.89 um (VDD). No supply current
crosses the keep-out.

Limits. The static IR drop must stay at or below 2% of 1.2 V on each rail at 1.25 times the peak workload's power.
The drop of a resistive grid scales with its current, so the limit at the workload's own power is 1.6% (19.2 mV),
which is the figure that the sign-off limits hold. The 2% is the slice's own share, and the drop outside the taps is
not part of it. Straps and vias must carry at most 70% of the technology LEF's DC current density at 1.25 times the
workload's power. The limits per layer, how each segment is judged, and the results of both rails are in
``doc/grid_results.rst``. The drop comes from the sign-off command's power and drop checks on the final database,
with the activity of the bench's workload run and each rail fed only at its five taps.

Estimate at the grid stage. Until the workload's power is measured, the grid stage assumes 150 mW per 34,000
standard cells, the same for every cell except the tie cells, which draw none (407.6 mW for the 92,383 cells of the
netlist that are not tie cells), and for each macro the typical-corner Liberty energy of an access on A_CLK
(68.90 pJ read, 80.02 pJ write), half reads and half writes, at 82.5% of the 120 MHz cycles (7.37 mW a macro,
117.9 mW in all). It spreads the unplaced cells evenly over the rows and feeds each rail at its taps only. The macro
power rests on the typical-only energy, and the macros' inner grid is seen only through their pins, so these drops
are estimates.

.. list-table:: Static drop estimate, grid stage, 525.5 mW (``build/pnr/reports/grid.txt``, commit 678fe05)
   :header-rows: 1

   * - rail
     - drop
     - share of 1.2 V
     - limit at the workload's power
   * - VDD
     - 7.50 mV
     - 0.625%
     - 19.2 mV (1.6%)
   * - VSS
     - 8.35 mV
     - 0.696%
     - 19.2 mV (1.6%)

Both rails are within the limit in this estimate. The worst VDD point lies at (2,226.71 um, 778.31 um), at the
north-east corner of south channel 2. The worst VSS point lies at (13.79 um, 1,032.19 um), at the west end of the
rows below the keep-out. The placement stage repeats the analysis on the placed cells. On the placement of the same
run (120,427 standard cells after repair, 633.7 mW assumed) the drop is 10.39 mV (0.866%) on VDD and 10.46 mV
(0.872%) on VSS (``build/pnr/reports/place.txt``).
