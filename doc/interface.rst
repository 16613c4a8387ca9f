Shorebird-XPT interface
=======================

Shorebird-XPT takes 32 HD-SDI inputs on its receive ports and drives 16 outputs aligned to the house reference.
A host sets the source of every output and reads the slice's status through a register port on its own clock.
This note gives what is seen at the ports and in the registers, and the outcome wherever two requests meet on one
register or resource. The contract between the units is ``doc/specification.rst``.

Ports
-----

A cycle is a period of ``clk`` unless a port's clock is ``reg_clk``. Every input is sampled on the rising edge of
its clock and every output changes just after it.

.. list-table::
   :header-rows: 1
   :widths: 14 7 8 10 61

   * - port
     - width
     - direction
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - Core clock, 120 MHz.
   * - ``rst_n``
     - 1
     - in
     - none
     - Reset, active low. It is asserted asynchronously and released through one synchronizer per clock. With
       ``test_mode`` high the pin drives both resets directly.
   * - ``rx_data``
     - 640
     - in
     - ``clk``
     - Input words, input i on bits 20i+19 to 20i. Y is in bits 19:10 and C in bits 9:0 (SMPTE 292).
   * - ``rx_valid``
     - 32
     - in
     - ``clk``
     - Word strobe of input i on bit i.
   * - ``tx_data``
     - 320
     - out
     - ``clk``
     - Output words, output k on bits 20k+19 to 20k.
   * - ``tx_valid``
     - 16
     - out
     - ``clk``
     - Word strobe of output k on bit k.
   * - ``ref_word``
     - 1
     - in
     - ``clk``
     - House reference word slot, 74.25 M slots per second.
   * - ``ref_line``
     - 1
     - in
     - ``clk``
     - With ``ref_word``, the first word (first EAV word) of a reference line. Ignored without ``ref_word``.
   * - ``ref_frame``
     - 1
     - in
     - ``clk``
     - With ``ref_word`` and ``ref_line``, the first word of line 1. Ignored otherwise.
   * - ``test_mode``
     - 1
     - in
     - none
     - Test mode, static. Low in functional use.
   * - ``scan_en``
     - 1
     - in
     - ``clk``, ``reg_clk``
     - Scan shift enable. It also holds both memory enables of every SRAM low. Low in functional use.
   * - ``scan_in``
     - 16
     - in
     - ``clk``, ``reg_clk``
     - Scan chain inputs.
   * - ``scan_out``
     - 16
     - out
     - ``clk``, ``reg_clk``
     - Scan chain outputs.
   * - ``reg_clk``
     - 1
     - in
     -
     - Register port clock, 40 MHz, asynchronous to ``clk``.
   * - ``reg_req``
     - 1
     - in
     - ``reg_clk``
     - Request of a register transfer.
   * - ``reg_we``
     - 1
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read. Held while ``reg_req`` is high.
   * - ``reg_addr``
     - 10
     - in
     - ``reg_clk``
     - Register word address. Held while ``reg_req`` is high.
   * - ``reg_wdata``
     - 32
     - in
     - ``reg_clk``
     - Write data. Held while ``reg_req`` is high.
   * - ``reg_ack``
     - 1
     - out
     - ``reg_clk``
     - Acknowledge of the transfer.
   * - ``reg_rdata``
     - 32
     - out
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high.

Outputs
-------

Let r be a cycle in which ``ref_word`` is high at the pin. ``tx_valid`` of every output is high in cycle r + 48
(``OUTPUT_LATENCY``), whatever the output's source, and only then. In that cycle ``tx_data`` carries the word of
the output's source for that reference slot: word w of reference line N, where w counts the ``ref_word`` slots
from the line's ``ref_line`` slot (0) and N counts lines from the ``ref_frame`` line (1). Before the first
``ref_line`` after reset, w counts from the first ``ref_word`` (1), in line 0.

An output whose source is unlocked, out of range, or held by BIST carries ``BLACK_WORD`` (Y = 040h, C = 200h) for
the whole reference line. The specification's alignment section says when an input is in range. When an in-range
source stops in mid-line, the output carries ``BLACK_WORD`` from the first ring row (three words) that the source
did not complete to the end of that line.

Each output takes its source from its ACTIVE register. In the slot of word 8 (``SWITCH_WORD``, the first word
after CR1) of the reference line whose number equals SWITCH, ACTIVE takes the value of SHADOW. Word 8 and every
later word come from the new source, word 7 and every earlier word from the old one. All 16 outputs can change
source on the same word. The swap is made in cycle r + 44, where r is the ``ref_word`` cycle of word 8 of the
switch line. The line number is 1 at the ``ref_frame`` line and counts up by one at each ``ref_line``,
stopping at 2,047. From reset to the first ``ref_frame`` every line is number 0, so a SWITCH value of 0 is reached
only then.

Register port
-------------

A transfer is a four-phase handshake on the rising edges of ``reg_clk``:

#. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``, and holds them.
#. The slice makes one register access on ``clk`` and raises ``reg_ack``. For a read, ``reg_rdata`` holds the
   register's value from the same edge. After a write it is 0.
#. The host lowers ``reg_req``. It may change the other inputs from then on.
#. The slice lowers ``reg_ack``. The host may raise ``reg_req`` again from the next edge.

With ``clk`` at 120 MHz and ``reg_clk`` at 40 MHz, ``reg_ack`` is first seen high at the 7th or 8th ``reg_clk``
edge, counting the edge that first samples ``reg_req`` high as the 1st, so ``reg_ack`` changes 5 to 6 periods after
that edge. It is first seen low at the 3rd or 4th edge counted from the one that first samples ``reg_req`` low. The
unit bench (``tests/unit/ctrl``) measured 7 and 3 to 4 over eight random clock phases; the four-state check
(``tests/own/xcheck``) saw ``reg_ack`` rise 5.00 periods after the first sampling edge. ``reg_rdata`` holds its value until
the next acknowledge. Transfers never overlap, so two register accesses never meet in the slice.

Reads of an address that holds no register return 0. Writes to such an address, and to read-only registers or
bits, are acknowledged and have no effect. The ID register at 07Fh returns 5842_0100h.

Resets
~~~~~~

``rst_n`` resets both clock domains at once. Each domain leaves reset at the second rising edge of its own clock
after ``rst_n`` rises, so the two leave at different times, and a stopped clock keeps its domain in reset. No port accepts a transfer while the logic behind it is in reset:

* While the ``reg_clk`` domain is in reset, ``reg_ack`` is low and requests are ignored. A request that is still
  high when that reset ends is not taken until ``reg_req`` has been sampled low. A request that rises in the first
  ``reg_clk`` cycle after the reset ends is served.
* While the ``clk`` domain is in reset, no register access is made and no acknowledge is given. A request waits:
  its access is made within 4 ``clk`` cycles after the ``clk`` domain leaves reset, and its acknowledge follows.

Resets of one domain in the middle of a transfer end as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - ``reg_clk`` domain reset, ``clk`` domain running
     - The transfer is abandoned and not acknowledged. Its register access has been made exactly once or not at
       all, depending on how far it had gone. No stale acknowledge reaches the next transfer.
   * - ``clk`` domain reset before the acknowledge, ``reg_clk`` domain running
     - The access is made again after the ``clk`` domain leaves reset, and then acknowledged. A write therefore
       holds afterwards, although the reset cleared the register.
   * - ``clk`` domain reset after the access, with the acknowledge on its way
     - The acknowledge may still arrive up to two ``reg_clk`` cycles after the reset started. The write was made
       before the reset, and the reset has cleared it.
   * - both domains reset together
     - The transfer is abandoned. Every register holds its reset value.

Register map
------------

Addresses are word addresses on ``reg_addr``. Bits that a row does not list read 0 and ignore writes. i is an input
(0 to 31), k an output (0 to 15).

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 10 10 50

   * - address
     - name
     - access
     - bits
     - reset
     - meaning
   * - 000h + i
     - STATUS_A
     - RW
     - 31
     - 0
     - Input i is locked.
   * -
     -
     -
     - 30
     - 0
     - Input i was in range at the latest decision.
   * -
     -
     -
     - 29
     - 0
     - A ring row of input i was read that the input had not written in the expected lap (sticky); its words left
       as ``BLACK_WORD``. This happens when the input stops in mid-line. Any write to STATUS_A clears it.
   * -
     -
     -
     - 28
     - 0
     - The read-ahead buffer of input i was empty at a pop (sticky). Any write to STATUS_A clears it.
   * -
     -
     -
     - 10:0
     - 0
     - Line number adopted at the input's latest line start, by the rules of the specification's tracker section.
       While the input is unlocked, each valid EAV starts a line.
   * - 020h + i
     - STATUS_B
     - RO
     - 26:16
     - 7FFh
     - Lead in words measured at the latest decision, saturating at 2,047 less the reference slots from the line
       start to the decision (about 20 slots, so an old record reads about 2,027). 7FFh when the lead was
       negative or no valid record existed.
   * -
     -
     -
     - 12:0
     - 0
     - Line length in words: L while locked, else the latest measured distance between valid EAVs, saturating at
       8,191. After a loss of lock it keeps L until a new distance is measured.
   * - 040h + k
     - SHADOW
     - RW
     - 4:0
     - k
     - Source input of output k from its next switch point.
   * - 050h + k
     - SWITCH
     - RW
     - 10:0
     - 7
     - Switch line of output k: the reference line whose word 8 takes SHADOW into ACTIVE. The value for a format
       is the line that SMPTE RP 168, Annex A, gives.
   * - 060h + k
     - ACTIVE
     - RO
     - 4:0
     - k
     - Source input of output k now.
   * - 070h
     - BIST_CTRL
     - RW
     - 0
     - 0
     - Write 1: start a BIST run. Ignored while a run is busy. Read: busy.
   * -
     -
     -
     - 1
     - 0
     - Done: the latest run has ended. Cleared by the next start.
   * -
     -
     -
     - 2
     - 0
     - Pass: done, and no bank failed.
   * - 071h
     - BIST_FAIL
     - RO
     - 15:0
     - 0
     - Bit b: bank b failed in the latest run. Cleared at the start of a run. Valid when done.
   * - 07Fh
     - ID
     - RO
     - 31:0
     - 5842_0100h
     - Identification.

Memory BIST
-----------

A write of 1 to bit 0 of BIST_CTRL starts a run when none is busy. In clock cycles from the cycle w of the write's
register access:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - cycle
     - event
   * - w + 1
     - ``hold`` rises at the BIST controller. BIST_CTRL reads busy.
   * - w + 2
     - Every bank slice sees ``hold`` from its own register: no scheduler grants, no packer writes, every read side
       is out of range. A grant of cycle w + 1 reaches the macro pins in this cycle.
   * - w + 3, w + 4
     - The macro pins are idle.
   * - w + 5
     - A_BIST_EN rises at every macro.
   * - w + 7 to w + 10,246
     - March C- at every macro, one operation per cycle, 10,240 in all: up (w0), up (r0, w1), up (r1, w0),
       down (r0, w1), down (r1, w0), up (r0) over 512 addresses with the solid background, then with the
       checkerboard background (bit n of address a is (n + a) modulo 2, and its inverse for the 1 data).
   * - w + 10,249
     - A_BIST_EN falls at every macro.
   * - w + 10,250
     - ``records_clear`` pulses at the BIST controller.
   * - w + 10,251
     - ``hold`` falls at the BIST controller and BIST_CTRL reads done, with pass and BIST_FAIL. The bank slices see
       the ``records_clear`` pulse: no line-start record from before the run survives.
   * - w + 10,252
     - The bank slices see ``hold`` low. Packers and read sides request again from the next cycle, so the first
       scheduler access reaches the macro pins in cycle w + 10,254 at the earliest.

A run takes 10,251 cycles from the start write to done (85.4 us at 120 MHz). At every macro there is no access in
the two cycles before an A_BIST_EN change, in the cycle of the change, and in at least the cycle after it. Every
output carries ``BLACK_WORD`` at the reference cadence during the run. After it, an output stays black until its
source input's next line start has made a new record and the next decision has taken it.

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - SHADOW write in the cycle of its output's swap (r + 44 for word 8 of the switch line)
     - The swap takes the old SHADOW value. The written value is kept in SHADOW and goes to ACTIVE at the next
       switch point.
   * - SWITCH write in the cycle of its comparison (r + 44 for word 8 of any line)
     - The comparison uses the old SWITCH value. If the old value matches, the swap happens. If only the new value
       matches, there is no swap in that line.
   * - Register read meeting an update (SHADOW, SWITCH, ACTIVE, BIST_CTRL, BIST_FAIL)
     - The read returns the register as it is in the ``clk`` cycle after its read access, so it shows an update made
       in the cycle of the access. An ACTIVE read in the swap cycle returns the new source.
   * - Register read meeting an update (STATUS_A, STATUS_B)
     - The fields are sampled in the cycle of the read access, so the read shows the value before an update made in
       that cycle.
   * - Two row reads of one bank in one cycle (both inputs of the bank)
     - The scheduler serves one. When both read requests are present it serves the input whose read it did not
       serve last, so the two alternate. After reset input 2b goes first. The other read waits.
   * - Two row writes of one bank in one cycle
     - As for reads: the two writers alternate, input 2b first after reset. The other write waits.
   * - Row read and row write of one bank in one cycle
     - The read is served first. The write waits. A read of a row that has not yet been written finds an older lap
       and sets the read side's stale flag; in an in-range segment of an input that keeps sending this does not
       happen.
   * - BIST start while a run is busy
     - Ignored. The run goes on and BIST_CTRL keeps reading busy.
   * - BIST start under traffic
     - Traffic stops at ``hold``. A row that a packer completes during the run is dropped. Outputs are black until
       their inputs have new records after the run, as above.
   * - Register transfers during BIST
     - Served as at any other time. SHADOW and SWITCH writes take effect. STATUS_A bit 30 reads 0.
   * - Register transfer meeting a reset
     - As in the resets table of the register port.
