Clock tree: nets over the fanout limit and leaf nets spread wide
================================================================

Runs on the unfenced placement ``build/pnr/place.odb`` of 13:25 (md5 e59e30f7), copied to
``build/back/placed.odb``; ``make scan cts BACK_DIR=build/back BACK_THREADS=8
BACK_PLACED=build/back/placed.odb``, then ``make clock-tree`` (``scripts/clock_report.tcl``,
placement parasitics, one session a corner).

What the tool did
-----------------

With ``-sink_clustering_size 8 -distance_between_buffers 500``, the tree builder gave each gated
tree of 60 to 72 registers (``u_read.row_clk``, ``u_bank.dout_clk``, ``u_packer.head_clk``) a
root buffer that drives its 16 level-4 buffers directly::

    clknet_0_g_slice\[12\].u_slice.g_input\[1\].u_read.row_clk  16 loads (sg13g2_buf_16 A)

and left 55 leaf nets whose registers lie 550 to 1,080 um from their driver (Manhattan, cell
centres), most of them registers in the pocket north of the keep-out and west of the first
north macro::

    clknet_8_86__leaf_clk_regs  driver at (854, 1934) um, loads up to 1,027 um away, 0.445 ns at the flop
    net22052                     driver at (480, 1964) um, loads up to 1,075 um away

Sign-off holds clock nets to the Liberty's fanout of 8 and clock pins to 0.150 ns of
transition at the typical corner.

A buffer distance of 150 um (``BACK_CTS_BUFFER_DISTANCE=150 BACK_CTS_STOP=tree``,
``build/back/exp_d150``) puts buffers on the trunk but not on the leaf wires: it left 29 nets over
8 loads and 231 clock pins over 0.150 ns, and raised the mean latency at the slow corner from
3.68 to 5.20 ns.

Fix
---

``flow/cts.tcl``, after the tree: every clock net with more than 8 loads, and every net that
reaches a clock pin more than ``BACK_CLOCK_REACH`` (250 um) from its driver, has its loads cut
by location into groups of at most 8 that span at most 250 um (width plus height). Each group
gets an ``sg13g2_buf_8`` at its centre, so every load of the net stays one stage deep. The SRAM
clock taps then take only tree nodes whose nets have fewer than 8 loads.

.. list-table:: ``make clock-tree``, placement parasitics
   :header-rows: 1

   * - run
     - nets over 8 loads
     - clock pins over 0.150 ns at typical
     - slowest clock pin, slow / typical / fast (ns)
     - clk latency min / mean / max, slow (ns)
     - port registers from the mean, slow (ns)
   * - tree as built (``cts.odb`` 13:52)
     - 78 (16 loads each)
     - 200 of 25,579 (``cts_tree.odb``)
     - 0.474 / 0.459 / 0.454
     - 3.291 / 3.682 / 4.385
     - -0.287 / +0.515
   * - buffer distance 150 um, tree only
     - 29
     - 231
     - 0.473 / 0.459 / not run
     - 4.865 / 5.197 / 5.847
     - -0.308 / +0.467
   * - nets cut (``cts.odb`` 14:23): 440 nets, 1,012 buffers
     - 0
     - 0
     - 0.104 / 0.079 / 0.067
     - 3.324 / 3.717 / 4.757
     - -0.304 / +0.487

Open
----

The latest port registers (``g_slice[0]`` receive trackers) are 0.487 ns after the mean at the
slow corner, 13 ps inside the 0.500 ns that sign-off allows with macros. The skew of clk rose
from 1.094 to 1.433 ns at the slow corner; timing repair after the tree absorbed it (setup and
hold in ``runs/back_unfenced_placement.rst``).
