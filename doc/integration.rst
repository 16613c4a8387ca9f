Integration notes
=================

Shorebird-XPT is a hard block for the router ASIC's top level. It takes 32 HD-SDI inputs on its north edge,
drives 16 outputs on its south edge, and has its clocks, resets, test controls and register port on its east edge.
It holds 16 SRAM macros and its own power grid, and it takes its supply only at ten TopMetal2 taps. These notes give
what the top level must connect, budget and check. The ports and registers are specified in ``doc/interface.rst``.

The figures come from the closing ECO of ``runs/closure_eco2.rst`` (RTL of commit e44b654; the layout of the closure
pass, ``runs/closure_pass.rst``, through its first ECO, then the closing ECO of commit 940e9cf and the finish of commit
55cc440) unless a sentence names another source. Release 1.0 (commit c4e89a2, ``runs/release_1_0.rst``) rebuilt that
layout from a clean checkout: its own checks give the same figures for the outline, the clocks, the SRAM advance,
the drop and the current density, and sign-off's setup slack is +0.066 ns instead of +0.017 ns. ``signoff run
--release`` on it ends SIGNOFF PASS. Release 1.1 (commit 9136e2c, ``runs/release_1_1.rst``) keeps release 1.0's
outline, pins, grid, placement and LEF and rebuilds the clock network; the clock, power and latency figures below
that name release 1.1 are its own.
Releases 1.2 to 1.6 (``runs/release_1_2.rst`` to ``runs/release_1_6.rst``) lay out their RTL with the same outline,
pins, grid settings and LEF; release 1.6 rebuilds release 1.5's clock tree stage and every stage after it. The LEF,
Liberty models and resolved SDC in ``views/`` are release 1.6's, and so are the figures below that name it. Its placement differs from release 1.1's; the pin, tap and
keep-out tables do not.

Outline
-------

The block is a rectangle of 3,506.40 by 2,506.14 um (ratio 1.3991, ``build/pnr/reports/floorplan.txt``), with its
origin at the south-west corner. The core lies 10.08 um inside the east and west edges and 11.34 um inside the
north and south edges. The 16 macros stand turned (191.34 by 784.48 um each) in a north row and a south row, with
a band of logic between them.

The abstract is ``build/views/shorebird_xpt.lef`` (``flow/views.tcl``, ``make views``). The tool's
``write_abstract_lef -bloat_occupied_layers`` obstructs each used layer over the whole block, the keep-out
included, and has no option to leave a region free. The views stage therefore reads the keep-out from the database
(the placement blockage and the obstruction of the same box on each layer of ``keepout_layers`` in
``flow/config.tcl``), and ``scripts/lef_cut_keepout.py`` replaces each obstruction of the tool's abstract by its
parts outside the keep-out: on each of Metal1 to TopMetal2, south of y = 1,315.44 um, north of y = 1,942.92 um, and
east of x = 701.28 um between the two. The keep-out is free on every layer. ``make views-check`` runs
``scripts/check_lef_keepout.py``, which fails on any obstruction or pin shape in the keep-out, and checks the five
TopMetal2 taps of each rail. The obstruction on TopMetal2 covers the tap shapes, as the tool writes it; the top
level joins the taps from outside the block's edge.

Pins
----

Every signal pin lies on the die's edge, on its routing track. North and south pins alternate between Metal2 and
Metal4 and are 0.2 um wide and 1.0 um deep. East pins alternate between Metal3 and Metal5 and are 1.0 um deep and
0.2 um tall. The west edge has no pin. Input i's pins run ``rx_data[20i]`` to ``rx_data[20i+19]`` and then
``rx_valid[i]``, inputs in order from the west, and output k's pins run the same way on the south edge.

The tables below come from the placed database of the present build (92,649 cells, with the out lanes' own output
tick). Its die, keep-out, pins and taps are those of ``runs/back_outline.rst``: the tables of both databases are
the same.

.. include:: pin_table.rst

Supply taps
-----------

Each rail enters the block only at its five taps on TopMetal2 (``doc/grid.rst``, ``flow/config.tcl``). The tap
centres lie at x = W/6, W/2 and 5W/6 on the north edge and x = W/6 and 5W/6 on the south edge, W being the die's
width. VDD lies 20 um west and VSS 20 um east of each centre. Each tap is 30 um wide and 20 um deep from the die's
edge. The supply pins table above gives their coordinates.

The top level connects its VDD and VSS on TopMetal2 to each of the ten taps at the die's edge. The block has no
other supply pin. ``VDD`` (1.2 V) feeds the cells and the macros' ``VDD!`` and ``VDDARRAY!``, and ``VSS`` feeds
their grounds. Inside the block a TopMetal2 finger joins each tap to the grid (``doc/grid.rst``).

The drop limit of 2% of 1.2 V at 1.25 times the peak power is the block's own share. It covers the drop from the
taps inward. The top level's drop up to the taps adds to it and must fit the top level's share of the chip's
budget.

Keep-out
--------

The fuse-bank keep-out lies on the west edge, from x = 0 to 701.28 um and from y = 1,315.44 to 1,942.92 um
(``build/pnr/reports/floorplan.txt``). The block holds no cell, row, pin, grid shape, wire or via in it, on any
layer from Metal1 to TopMetal2 (``make final-check`` on ``build/final``, ``runs/back_outline.rst``). The top level
routes the fuse wiring through it.

The present abstract does not show the keep-out as free (see Outline). Before the top level routes the fuse wiring,
the abstract must leave the keep-out open on the layers that the top level uses there.

Clocks
------

``clk`` (120 MHz) enters at y = 973.56 um and ``reg_clk`` (40 MHz, asynchronous to ``clk``) at y = 981.54 um on
the east edge. The block has its own clock trees. The top level balances its tree against the block's insertion
delay, which is the mean clock arrival at the block's registers. The port budgets below count from that mean
(``constraints/common.sdc`` takes as reference the register nearest the mean, ``at_mean_arrival``).

Each SRAM's clock is tapped early from a node of its branch or of the trunk of the ``clk`` structure by a designed
advance (1.0 ns before the earliest register that drives the macro's inputs, at the slow corner), so that the
macros' long input hold is met (specification, clock tree section). The advance is internal. The top level sees
only the registers' insertion delay.

.. list-table:: Insertion delay and SRAM clock advance, ``make clock-final`` on the layout of release 1.6 (``runs/release_1_6.rst``)
   :header-rows: 1

   * - quantity
     - slow, 1.08 V, 125 C
     - typical, 1.2 V, 25 C
     - fast, 1.32 V, -40 C
     - source
   * - ``clk`` insertion delay at the registers, mean (ns)
     - 3.180
     - 2.036
     - 1.391
     - ``build/back/reports/clock_final_CORNER.txt``, line ``clk``
   * - ``clk`` arrival at the registers, least and most (ns)
     - 2.914 to 3.479
     - 1.863 to 2.216
     - 1.267 to 1.528
     - same
   * - ``reg_clk`` insertion delay at the registers, mean (ns)
     - 0.539 (0.510 to 0.581)
     - 0.340 (0.322 to 0.364)
     - 0.229 (0.216 to 0.245)
     - same, line ``reg_clk``
   * - SRAM clock advance against each macro's earliest input register, least / mean / most (ns)
     - 0.813 / 0.979 / 1.054
     - 0.512 / 0.617 / 0.671
     - 0.339 / 0.409 / 0.450
     - same, line ``sram_advance_earliest_input_ns``

Release 1.5's ``clk`` insertion delay was 3.319 / 2.128 / 1.451 ns at slow / typical / fast, with arrivals from
3.153 to 3.554 ns at slow (``runs/release_1_5.rst``). Release 1.4's ``clk`` insertion delay was 3.320 / 2.130 / 1.454 ns at slow / typical / fast, with arrivals from
3.134 to 3.541 ns at slow (``runs/release_1_4.rst``). Release 1.2's ``clk`` insertion delay was 3.246 / 2.085 / 1.421 ns at slow / typical / fast, with arrivals from
3.014 to 3.478 ns at slow (``runs/release_1_2.rst``). Release 1.1's ``clk`` insertion delay was 3.250 / 2.080 / 1.419 ns at slow / typical / fast, with arrivals from
3.003 to 3.472 ns at slow (``runs/release_1_1.rst``).
Release 1.0's ``clk`` insertion delay was 3.614 / 2.307 / 1.564 ns at slow / typical / fast, with arrivals from
3.155 to 4.827 ns at slow (``runs/release_1_0.rst``); a top level balanced against release 1.0 moves by the
difference. The resolved SDC of each mode (``build/views/shorebird_xpt_MODE.sdc``, committed in ``views/``) states the
arrival at the register that the port budgets take as reference at each corner. The earlier tree over every sink
(``runs/back_outline.rst``) spread ``clk`` from 2.615 to 6.155 ns at slow.

Port budgets
------------

Each budget assumes a ``sg13g2_buf_4`` (pin X) driving every input and a load of 10 fF on every output
(``constraints/common.sdc``). An input delay is the time after the clock edge at the block's registers (the mean
arrival) at which the data reaches the pin. An output delay is the time that the top level needs after the pin.
Every minimum delay is 0 ns. Setup uncertainty is 0.25 ns on ``clk`` and 0.75 ns on ``reg_clk``, hold uncertainty
0.05 ns, and cells and nets are derated by 5% early and late.

.. list-table:: Port budgets, ``constraints/common.sdc``
   :header-rows: 1

   * - ports
     - edge
     - clock
     - budget
   * - ``rx_data``, ``rx_valid``
     - north
     - ``clk``
     - input delay 3.75 ns
   * - ``tx_data``, ``tx_valid``
     - south
     - ``clk``
     - output delay 3.3 ns
   * - ``ref_word``, ``ref_line``, ``ref_frame``, ``test_mode``, ``scan_en``
     - east
     - ``clk``
     - input delay 4.2 ns
   * - ``scan_in[0]`` to ``scan_in[14]``, ``scan_out[0]`` to ``scan_out[14]``
     - east
     - ``clk``
     - input and output delay 4.2 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - east
     - ``reg_clk``
     - input and output delay 4.2 ns
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - east
     - ``reg_clk``
     - input delay 12.5 ns
   * - ``reg_ack``, ``reg_rdata``
     - east
     - ``reg_clk``
     - output delay 12.5 ns
   * - ``rst_n``
     - east
     - none
     - at most 8.333 ns from the pin to every reset endpoint, clock latency not counted, and no hold check

The top level's drivers and loads must stay within these assumptions, or the budgets must be timed again with its
own.

Timing models
-------------

Each corner has a Liberty model of the block in functional mode: ``build/views/shorebird_xpt_slow.lib`` (1.08 V,
125 C), ``shorebird_xpt_typ.lib`` (1.2 V, 25 C) and ``shorebird_xpt_fast.lib`` (1.32 V, -40 C, with the SRAM's view at
-55 C). Each holds one
cell, ``shorebird_xpt``, and is made in an OpenROAD session of its own with that corner's Liberty and the
parasitics that sign-off extracts (``flow/views.tcl``, ``make views``). The model counts no driver on any port, so
the top level's own drivers are counted once.

.. list-table:: Arcs of each model
   :header-rows: 1

   * - arc
     - ports
     - derates
   * - setup and hold against the rising edge of ``clk`` or ``reg_clk`` (scalar, for a rising and a falling input)
     - every input that reaches a register, a macro pin or a clock gate
     - the SDC's: 0.95 early and 1.05 late on cells and nets
   * - setup against ``clk`` and ``reg_clk``, no hold
     - ``rst_n``, whose paths have a maximum delay and no hold check in the SDC
     - the SDC's
   * - clock-to-output from the rising edge of ``clk`` or ``reg_clk``, as a table over the output load
     - every output
     - none
   * - minimum and maximum clock tree path (insertion delay)
     - ``clk``, ``reg_clk``
     - none

``scan_en`` and ``test_mode`` are held at 0 in functional mode and have no arc, and neither have the unread
``reg_wdata[11]`` to ``reg_wdata[31]``. ``scan_en``'s budget is timed in mode shift, whose SDC
(``views/shorebird_xpt_shift.sdc``) a top level reads for its test timing.

A top level reads the models with the same derates as the block, ``set_timing_derate -early 0.95`` and ``-late
1.05`` on cell and net delays. It applies them to the clock-to-output arcs and to its own paths up to the block's
pins. It applies no derate to the setup and hold arcs, which carry the block's own derates on the paths behind each
input. The top level must not add a check derate (``-cell_check``) on the block.

``write_timing_model`` sets the SDC's derates aside while it times the block, so every arc that it writes is
without derates. The corner session therefore also measures the setup and hold of every input against every clock
edge as the tool defines these arcs, once with the SDC's derates and once without.
``scripts/liberty_merge_checks.py`` first holds the figures without derates to the tool's arcs within 1 ps. It
then replaces each setup and hold value by the figure with derates and leaves every other arc as the tool wrote
it. The library's comment states the derates. On the final database of ``runs/closure_pass.rst``, all 2,858 setup
and hold arcs of each corner agreed with the tool's within 0.01 ps. The derates made them 38 to 218 ps larger at
slow, 25 to 138 ps at typical and 17 to 93 ps at fast (``build/back/liberty/merge_CORNER.txt``).

``make views-check`` times the final database flat at each corner and compares each model with it, for up to four
inputs and four outputs on each edge. The tolerance is 1 ps. Setup and hold are compared with flat timing with the
SDC's derates and clock-to-output with flat timing without them. Every figure is also compared as a top level reads
the model with the same derates (clock-to-output times 1.05 late or 0.95 early) against flat timing with them. A
copy of the slow model with one setup arc moved by 50 ps must fail the same comparison. The check's flat figures and
the corner session's figures follow the same definition of setup and hold. Their agreement shows that the figures
reach the model whole, and the agreement without derates on all 2,858 arcs holds that definition to the tool's.

.. list-table:: Largest difference from flat timing with the SDC's derates, as a top level reads the model, ``make views-check`` on the final database of ``runs/closure_pass.rst``
   :header-rows: 1

   * - corner
     - setup and hold, models without derates (ps)
     - setup and hold, present models (ps)
     - clock-to-output, present models (ps)
   * - slow
     - 211.02
     - 0.00
     - 0.24
   * - typical
     - 134.16
     - 0.00
     - 0.23
   * - fast
     - 91.00
     - 0.00
     - 0.21

``make views-commit`` copies the LEF, the three models and the three resolved SDC files from ``build/views`` into
``views/``, from where they are committed. Sign-off's ``rebuilt`` check then holds each committed file equal to the
one built from the same layout, with Liberty figures within 1% or 0.5 ps. The committed views are those of the
layout of ``runs/closure_eco2.rst``. On it the merge again found all 2,858 arcs of each corner within 0.01 ps of the
tool's (38.34 to 217.88 ps larger with derates at slow), ``make views-check`` compared 60 figures twice at each
corner with none off, and ``signoff run signoff/shorebird_xpt.toml --only rebuilt`` passed 7 of 7.

Reset
-----

``rst_n`` is active low. It is asserted asynchronously in both clock domains. It is released through one
``reset_sync`` per clock (``u_rst_core`` on ``clk``, ``u_rst_reg`` on ``reg_clk``), so each domain leaves reset at
the second rising edge of its own clock after ``rst_n`` rises, and a stopped clock keeps its domain in reset. No port accepts a transfer while the logic behind it is in reset (``doc/interface.rst``, resets). With
``test_mode`` high the pin drives both resets directly, past the synchronizers, so that the tester controls them.

In functional and BIST mode the 8.333 ns bound covers 6 endpoints of the synthesized netlist: the reset pins of the
synchronizers' four flops and one input of each synchronizer's output cell (``doc/exceptions_table.rst``). In shift
mode it covers every register with a reset (10,415 endpoints there). Inside the block 1,843 buffers distribute the
resets (``doc/cell_sources.rst``).

Modes
-----

.. list-table:: Entering a mode
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``reg_clk``
     - constraints
   * - functional (``func``)
     - 0
     - 0
     - 120 MHz
     - 40 MHz
     - ``constraints/func.sdc``
   * - scan shift (``shift``)
     - 1
     - 1
     - 25 MHz
     - 25 MHz
     - ``constraints/shift.sdc``
   * - memory BIST (``bist``)
     - 0
     - 0
     - 120 MHz
     - 40 MHz
     - ``constraints/bist.sdc``

Functional mode needs ``rst_n`` pulsed low and both clocks running. ``test_mode`` is static.

Shift mode runs with ``scan_en`` high, which opens every clock gate and holds A_MEN and A_BIST_MEN of every SRAM
low, so shift makes no SRAM access. ``constraints/shift.sdc`` does not hold ``scan_en``: it times ``scan_en`` as an
input with its 4.2 ns budget at the 25 MHz shift clock, to the scan enables of the flops, the test enables of the
clock gates and the logic before the SRAM enables, setup at slow and hold at fast. The budget counts from ``clk``.
To the register port's ``reg_clk`` registers it crosses the clocks under the 8.333 ns crossing bound, which release
1.3 misses by 6.143 ns at slow (``signoff/pending``). ``rst_n`` must stay high while shifting, since with ``test_mode`` high it drives
every reset. Capture cycles (``scan_en`` low, ``test_mode`` high) have no constraint file of their own. Their data
paths are those of functional mode, which ``constraints/func.sdc`` times at 120 MHz, and their resets come from the
pin as in shift mode.

BIST mode is functional mode during a BIST run. The host starts the run through the register port (next section).
``constraints/bist.sdc`` holds the flop that drives each macro's A_BIST_EN at 1, so that the macros' BIST ports are
timed.

Scan chains
-----------

The 16 chains hold every flop of the block. No chain crosses clocks: chains 0 to 14 run on ``clk`` and chain 15 on
``reg_clk``. Every chain starts and ends on a flop of an ungated clock branch, and none ends on a synchronizer's
first stage (``flow/scan.tcl``, ``build/back/reports/scan_chains.tsv``). The macros are not in the chains, since
BIST tests them. A full load takes as many shift cycles as the longest chain has flops. The scan flush of
``make scan-flush`` passes on the final netlist of ``runs/back_outline.rst`` through all 16 chains after 1,968 shift
cycles. Its chains held 1,711 or 1,712 flops on ``clk``. The table below is of the present build's scan stage,
whose netlist has 32 more flops.

.. include:: scan_chain_table.rst

BIST through the register port
------------------------------

BIST runs March C- with a solid and a checkerboard background on all 16 macros at once, through their BIST ports.
The host runs it as follows (``doc/interface.rst``, memory BIST):

#. Write 1 to bit 0 of BIST_CTRL (address 070h). The start is ignored while a run is busy.
#. Read BIST_CTRL until bit 1 (done) is 1. Bit 0 reads 1 (busy) during the run.
#. Read bit 2 of BIST_CTRL (pass: done, and no bank failed) and BIST_FAIL (071h), whose bit b is 1 when bank b
   failed.

A run takes 10,251 ``clk`` cycles from the start write's register access to done, 85.4 us at 120 MHz. Every output
carries ``BLACK_WORD`` during the run. After the run an output stays black until its source input's next line
start has made a new line-start record and the next decision has taken it. Register transfers are served during the
run. A register transfer takes 7 or 8 ``reg_clk`` edges from the first one that samples ``reg_req`` high to
``reg_ack`` seen high (``doc/interface.rst``, register port).

.. list-table:: BIST result bits
   :header-rows: 1

   * - register
     - bits
     - meaning
   * - BIST_CTRL (070h)
     - 0
     - a write of 1 starts a run, a read gives busy
   * - BIST_CTRL (070h)
     - 1
     - done: the latest run has ended, cleared by the next start
   * - BIST_CTRL (070h)
     - 2
     - pass: done, and no bank failed
   * - BIST_FAIL (071h)
     - 15:0
     - bank b failed in the latest run, cleared at a start, valid when done

Power
-----

The power comes from sign-off's ``power`` check on the final database, at the typical corner (1.2 V, 25 C), with
extracted parasitics and the activity of the bench's peak workload run on the final netlist over its steady state
(``signoff/shorebird_xpt.toml``, ``[power]``).

.. list-table:: Power at the typical corner on the peak workload
   :header-rows: 1

   * - mode
     - power
     - source
   * - functional
     - 248.2 mW, of which the clock network takes 64.46 mW
     - ``signoff run --record`` of release 1.6 (``runs/release_1_6.rst``); release 1.5: 251.7 mW and 68.03 mW;
       release 1.4: 251.7 mW and 68.01 mW;
       release 1.3: 256.0 mW and 72.15 mW;
       release 1.2: 243.2 mW and 64.87 mW;
       release 1.1: 243.3 mW and 65.08 mW;
       release 1.0: 257.9 mW and 80.4 mW
   * - scan shift
     - not measured
     -
   * - memory BIST
     - not measured
     -

The figure is of the layout of ``runs/closure_eco2.rst``; the layout of ``runs/closure_pass.rst`` drew 257.8 mW and
that of ``runs/back_outline.rst`` 268.1 mW. 1.25 times 257.9 mW is 322.4 mW.

IR drop and electromigration
----------------------------

Each rail is fed only at its five taps. The drop and the grid currents come from the whole ``signoff run`` on the
final database of ``runs/closure_eco2.rst`` (``build/out/signoff``, ``doc/grid_results.rst``). The drop of a
resistive grid scales with its current, so the drop at 1.25 times the workload's power is 1.25 times the drop
measured at it. ``make em-check`` scales every strap and via current by 1.25 and judges it against 70% of the
technology LEF's DC limit (``build/power/em/em_check.txt``).

.. list-table:: Both rails at 1.25 times the peak workload's power (322.4 mW)
   :header-rows: 1

   * - rail
     - drop at 257.9 mW (measured)
     - drop at 322.4 mW (scaled)
     - limit
     - worst strap or via at 322.4 mW, share of the DC limit (limit 70%)
   * - VDD
     - 4.20 mV, 0.350%
     - 5.25 mV, 0.437%
     - 2%, 24 mV
     - 28.4%, Via4 at (2,898.3, 2,486.8) um, at the north edge
   * - VSS
     - 4.31 mV, 0.359%
     - 5.39 mV, 0.449%
     - 2%, 24 mV
     - 58.0%, Metal5 strap of the macro grid at (2,925.51, 2,480.57) um, under the north 5W/6 VSS tap

``make em-check`` judges 2,110,254 strap and via segments. It does not judge the 119,646 segments that lie on
instance pins only (cell and macro metal). The worst of them carries 76.6% of the Metal4 limit, a macro's pin at
(2,923.35, 2,480.57) um beside that strap (``build/power/em/em_check.txt``). The drop maps are
``runs/closure_eco2_ir_VDD.png`` and ``runs/closure_eco2_ir_VSS.png``.

Spare cells and ECOs
--------------------

The block carries no spare cells. Every placed cell comes from synthesis or from a stage of the flow (table
below), and no cell is placed for a later change. A logic change therefore needs new cells placed and routed, which
changes the base layers and every metal: it is an all-layer ECO.

.. include:: cell_sources.rst

Not signed off
--------------

Release 1.6 (``runs/release_1_6.rst``) is not signed off. ``signoff run --record`` on its final database ends
SIGNOFF FAIL: 27 checks pass; slack is open on the listed shift item; rebuilt failed on the views of release 1.5,
which ``views/`` now replaces, and goals failed only on the pending row of the clock power, which the run found met
and which is removed (``signoff run --only rebuilt,bench,size,placement,power,goals``: rebuilt 7 of 7, goals 3 of 3;
clock network power 64.461 mW against the goal of 68 mW). Setup in modes func and bist is met (+0.064 ns at slow) and hold in every mode and corner
(+0.064 ns at fast). Antennas: sign-off's check passes; on the GDS with the macros' own metal and gates, a diode or
driver counted only on the layers that join it (``make antenna-gds``), no SRAM input is over the limit, and eight gate shapes of four standard cells are at
200.3 to 201.1, which that check lets stand (up to 220). Each SRAM input that logic drives has
an antenna diode on its net inside the block; the top level adds none. The open item of sign-off is listed
(``signoff/pending``):

- ``scan_en`` in mode shift: counted from ``clk``, its launch to the register port's ``reg_clk`` scan enables and
  clock gates crosses the clocks under the 8.333 ns crossing bound and misses setup by 1.907 ns at slow (72
  endpoints); it is met at typical.

It also stays open on the project's own targets (``signoff/pending``):

- ``clk`` arrival spread: 0.566 ns at slow against 0.5 ns (2.914 to 3.479 ns, the table above); 37 registers of
  three idle clock gate cells come early.
- Global route: 310 units of overflow after the tree in the router's layer table (271 in the congestion report),
  over the macros; the detailed route ends clean and the keep-out empty.
- Size: 101,440 synthesized cells against the specification's estimate of 34,000.

Release 1.5 is commit 77d774b (``runs/release_1_5.rst``, SIGNOFF FAIL).
Release 1.4 is commit 58334bc (``runs/release_1_4.rst``, SIGNOFF FAIL).
Release 1.3 is commit ad99ed8 (``runs/release_1_3.rst``, SIGNOFF FAIL).
Release 1.2 is commit a1a0893 (``runs/release_1_2.rst``, SIGNOFF OPEN on its shift item).
Release 1.1 is commit 9136e2c (``runs/release_1_1.rst``): ``signoff run --release`` on its final database ended
SIGNOFF PASS, on its own RTL and constraints, in which no mode timed ``scan_en``. Release 1.0 is commit c4e89a2 (``runs/release_1_0.rst``); it rebuilds from its commit.

Open beside that list, for integration:

- Power in shift and BIST mode is not measured.
- Capture cycles have no constraint file of their own (see Modes).
