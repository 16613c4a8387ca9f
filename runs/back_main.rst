Back end of the main flow: scan, clock tree and global route on the repaired placement
=====================================================================================

``make scan cts`` and then ``BACK_GRT_ALLOW_CONGESTION=1 BACK_GRT_ITERATIONS=10 make build/back_main/grt.odb``
with ``BACK_DIR=build/back_main BACK_THREADS=8``, from 16:00 on 2026-12-20, on the placement of
``runs/placement_repaired.rst`` (``build/pnr/place.odb``, md5 38c901f3) with the flow of commits f9f2a21 to
cfa23cf (back-end scripts and the scan-port budgets).

Scan
----

``flow/scan.tcl``: 25,708 flops in 16 chains, one clock each; chains 0 to 14 on clk with 1,709 or 1,710 flops,
chain 15 on reg_clk with 64. The synchronizer first stages (``u_reg.u_ack_sync``, ``u_reg.u_req_sync``,
``u_rst_core``, ``u_rst_reg``) end no chain. 430,795 um between neighbours in all.

Clock tree and repair (placement parasitics)
--------------------------------------------

``build/back_main/reports/cts_timing.txt``, worst slack in ns, slow and fast corners:

.. list-table::
   :header-rows: 1

   * - step
     - cells
     - setup slow / fast
     - hold slow / fast
   * - scan
     - 121,561
     -
     -
   * - tree
     - 128,118
     - -3.376 / -0.451
     - -0.818 / -0.589
   * - clock nets cut
     - 129,119
     -
     -
   * - repair_design
     - 129,985
     - -0.788 / +2.223
     - -0.818 / -0.589
   * - repair_timing -setup
     - 130,008
     - +0.075 / +2.223
     - -0.818 / -0.589
   * - repair_timing -hold (3,948 delay cells)
     - 133,963
     - +0.076 / +2.223
     - +0.071 / +0.060
   * - legalized
     - 133,963
     - -0.104 / +2.222
     - +0.071 / +0.059

After legalization one endpoint fails setup at the slow corner: the reset pin's bounded path
(``set_max_delay 8.333`` from ``rst_n``), -0.104 ns. The scan-port budgets of commit cfa23cf removed the
reg_clk chain's -0.117 ns input path of the earlier run.

Global route (10 rip-up rounds, congestion allowed)
---------------------------------------------------

Global routing 5 min 58 s; wirelength 16,383,391 um::

    Layer     Resource   Demand   Usage     Total overflow
    Metal2     417,767  295,923   70.83%      2,565
    Metal3     738,222  505,021   68.41%      5,377
    Metal4   1,010,649  545,313   53.96%      5,541
    Metal5   1,351,949  409,002   30.25%      6,588
    Total    3,518,587 1,755,259  49.89%     20,071

``runs/back_main_grt_congestion.png`` (``scripts/congestion_map.py``): of the overflow on the 14,956 edges that
the report lists, 62.5% lies over the macros, most over the first north macro (slice 0) and the south macro
pairs of slices 2 to 11; the rest lies on the keep-out itself, which the nets between the corner north of it and
the band cross. The keep-out blocks every layer, so those routes have no legal form: the corner's only exits are
the 4.8 um gap beside the first north macro and Metal5 over it.

Timing on global-route parasitics (``build/back_main/reports/grt_timing.txt``):

.. list-table::
   :header-rows: 1

   * - step
     - setup slow / fast (ns)
     - setup TNS slow (ns)
     - hold slow / fast (ns)
     - hold TNS slow / fast (ns)
   * - global route
     - -1.444 / +2.881
     - -13.380
     - -1.255 / -1.269
     - -11.583 / -31.620
   * - repair_design
     - -0.518 / +2.881
     - -2.050
     - -1.255 / -1.269
     - -11.643 / -31.877
   * - repair_timing -setup
     - +0.102 / +2.881
     - 0
     - -1.255 / -1.269
     - -11.643 / -31.877

Hold repair on global-route parasitics (margin 0.06 ns) printed no finished iteration in 16 minutes (worst
endpoint ``g_slice[3].u_slice.g_input[0].u_packer.row_data[37]_reg/SCD``, a shift path, -1.269 ns at fast) and was
stopped, as in ``runs/back_unfenced_placement.rst``. The clock paths of that endpoint have not been read.
Detailed routing did not start: the overflow must go first.

Next
----

The corner north of the keep-out needs an exit: a channel between the keep-out and the first north macro (the
floorplan's north row starts 4.8 um east of the keep-out). The trial of a fence for the corner
(``runs/placement_corner_fence.rst``) kept the read sides out of it but did not lower the overflow.
