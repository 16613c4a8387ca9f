Back end on the unfenced placement: scan, clock tree, global route
==================================================================

Commands, with ``BACK_DIR=build/back BACK_THREADS=8``:

* scan and tree: ``make scan cts BACK_PLACED=build/back/placed.odb``, on a copy of
  ``build/pnr/place.odb`` of 13:25 (md5 e59e30f7, 117,865 instances); tree rerun at 14:14
  with the clock nets cut (``runs/back_clock_split.rst``); ``make clock-tree``.
* global route: ``BACK_GRT_ALLOW_CONGESTION=1 BACK_GRT_ITERATIONS=10 make build/back/grt.odb``
  at 15:02. Another session rebuilt ``build/back/scan.odb`` and ``cts.odb`` at 14:32 to 14:41
  (4 threads) from the ``build/pnr/place.odb`` of that time (117,888 instances); this global
  route read that ``cts.odb``. Its scan and tree figures are given beside those of this run.

Scan
----

``flow/scan.tcl``: 25,547 scan flops in 16 chains, one clock each: chains 0 to 14 on clk with
1,698 or 1,699 flops, chain 15 on reg_clk with 64. Four synchronizer first stages were found
(``u_reg.u_ack_sync``, ``u_reg.u_req_sync``, ``u_rst_core``, ``u_rst_reg``); no chain ends on one.
430,597 um between neighbours in all (16.9 um a neighbour). The stage added 17 buffers (16 at the
scan inputs, one at a scan output) and removed one unused tie cell.

Clock tree and repair
---------------------

``flow/cts.tcl`` (run of 14:14, ``build/back/make_cts2.out``), instances after each step:

.. list-table::
   :header-rows: 1

   * - step
     - instances
     - added
     - setup WNS slow / fast (ns)
     - hold WNS slow / fast (ns)
   * - scan
     - 117,881
     -
     -
     -
   * - tree (2,457 placement buffers on clock nets removed first; 347 delay buffers and
       2,027 dummy-load inverters among the new cells)
     - 124,356
     - 6,475
     - -3.208 / -0.167
     - -0.681 / -0.566
   * - clock nets cut (440 nets)
     - 125,368
     - 1,012
     -
     -
   * - repair_design
     - 129,084
     - 3,716
     - -1.147 / +1.815
     - -0.681 / -0.566
   * - repair_timing -setup
     - 129,090
     - 6
     - -0.115 / +1.956
     - -0.681 / -0.566
   * - repair_timing -hold (margin 0.06 ns)
     - 134,118
     - 5,028 (5,020 delay cells)
     - -0.115 / +1.956
     - +0.067 / +0.060
   * - legalized
     - 134,118
     -
     - -0.117 / +1.957
     - +0.067 / +0.058

Setup TNS after legalization is -0.117 ns at the slow corner, on one endpoint:
``scan_in[15]`` to ``u_reg.reg_rdata[9]_reg/SCD``, the first flop of the reg_clk chain. The
port's input delay counts from clk (4.2 ns after the reference register's 3.68 ns), and the path
into a reg_clk flop falls under ``set_max_delay 8.333 -ignore_clock_latency`` from clk to
reg_clk; the buffer and the flop's setup (0.355 ns) need 0.54 ns of the 0.45 ns left. The same
path exists in sign-off's shift mode. The next endpoint of any group has +0.09 ns.

The other session's tree (``cts.odb`` of 14:41): setup -0.065 ns, hold +0.083 / +0.057 ns
after legalization; 133,928 instances.

Clock tree at each corner (``make clock-tree``, ``cts.odb`` of 14:23, placement parasitics):

.. list-table::
   :header-rows: 1

   * - corner
     - clk latency min / mean / max (ns)
     - clk skew (ns)
     - reg_clk latency mean, skew (ns)
     - port registers from the mean (ns)
     - SRAM clock advance min / mean / max (ns)
   * - slow
     - 3.324 / 3.717 / 4.757
     - 1.433
     - 0.901, 0.105
     - -0.304 / +0.487
     - 0.703 / 0.786 / 0.926
   * - typical
     - 2.342 / 2.590 / 3.407
     - 1.065
     - 0.585, 0.086
     - -0.169 / +0.470
     - 0.423 / 0.504 / 0.601
   * - fast
     - 1.731 / 1.947 / 2.609
     - 0.878
     - 0.400, 0.064
     - -0.135 / +0.468
     - 0.269 / 0.345 / 0.419

Largest clock-net fanout 8; slowest clock pin 0.104 / 0.079 / 0.067 ns (slow / typical / fast).

Global route
------------

Layer adjustments of ``flow/config.tcl`` (0.65 on Metal2, 0.5 on Metal3, 0.15 above). A first
run with 50 rounds was stopped after 17 rounds (35 minutes, rounds growing from 1.4 to 2 minutes
each, no figure printed between rounds). The second, 10 rounds with congestion allowed
(pin access 8 min 42 s, routing 8 min 45 s)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          414792        297936           71.83%             1 /  5 / 2932
    Metal3          733919        517994           70.58%             7 /  1 / 8320
    Metal4         1005638        556589           55.35%             1 / 10 / 6672
    Metal5         1344462        444233           33.04%             8 /  1 / 8416
    Total          3498811       1816752           51.92%            17 / 17 / 26340
    [INFO GRT-0018] Total wirelength: 16895174 um

Where the overflow is (``build/back/reports/congestion.rpt``, 17,060 edges, 22,641 overflow):

.. list-table::
   :header-rows: 1

   * - area
     - overflow
     - share
   * - west of x = 860 um and above y = 1,200 um: the pocket north of the keep-out
       (0 to 649 um by 1,799 to 2,317 um), the keep-out, and the slice-0 macro
     - 12,214 (4,578 horizontal, 7,636 vertical)
     - 53.9%
   * - south macro row (y under 800 um), over the macro pairs
     - 8,890 (8,197 horizontal)
     - 39.3%
   * - north macro row east of slice 0
     - 1,519
     - 6.7%
   * - band between the rows
     - 18
     - 0.1%

The pocket north of the keep-out is closed: the keep-out blocks every layer, and the slice-0
macro stands 4.8 um east of it from y = 1,520 um up to 2,304 um. Every net out of the pocket
crosses that macro on Metal4 and Metal5. In the south row, nets of a slice that cross its
neighbouring macro pair run over the macros, where only Metal5 (between the macro grid's
straps) and part of Metal4 are free.

Timing on global-route parasitics (``build/back/make_grt.out``):

.. list-table::
   :header-rows: 1

   * - step
     - instances
     - setup WNS slow / fast (ns)
     - setup TNS slow (ns)
     - hold WNS slow / fast (ns)
     - hold TNS slow / fast (ns)
   * - global route
     - 133,928
     - -0.436 / +2.438
     - -9.944
     - -1.533 / -1.567
     - -79.9 / -218.0
   * - repair_design
     - 134,337
     - -0.356 / +2.438
     - -6.286
     - -1.533 / -1.567
     - -81.6 / -220.6
   * - repair_timing -setup
     - 134,337
     - +0.071 / +2.438
     - 0
     - -1.533 / -1.567
     - -81.6 / -220.6

Hold repair found 1,295 endpoints; the worst is a shift path
(``g_slice[11].u_slice.g_input[1].u_packer.row_data[6]_reg/SCD``, -1.567 ns at fast). After the
tree the same database had +0.083 ns at slow and +0.057 ns at fast on placement parasitics.
The clock paths of that endpoint on global-route parasitics have not been read yet. Hold repair
printed no progress for 20 minutes (15:31 to 15:51) and was stopped; no ``grt.odb`` was written,
and antenna repair did not run.

Proposed fixes
--------------

* Floorplan: a channel between the keep-out and the slice-0 macro, or no logic in the pocket
  north of the keep-out (0.336 mm2); 54% of the overflow lies there.
* Placement: each south slice's logic in the column that its macro's pins face; 39% of the
  overflow is traffic over the south macro pairs.
* Floorplan: the R90 macros 0.24 um east, so that a Metal2 track crosses each pin.
* Constraints: ``scan_in[15]`` and ``scan_out[15]`` (the reg_clk chain) budgeted against reg_clk
  only, the other scan ports against clk only, so that no scan port path falls under the
  clk-to-reg_clk crossing bound.

Pin access
----------

The eight macros turned R90 (even slices) have their pins 0.04 to 0.30 um past a Metal2 track
(tracks at multiples of 0.48 um), and none on a Metal3 track: 1,000 DRT-0418 warnings (the
message limit). Pin access still found planar access points for every macro pin
(``#macroGenAp = 1934``, ``#macroNoAp = 0``). The R270 macros' pin column lies on a track. Moving the R90 macros 0.24 um
east puts a Metal2 track through each of their pins.
