Clock arrival by branch and clock gate, closing ECO
===================================================

A read of the clock arrivals of the signed-off layout (``runs/closure_eco2.rst``), to find what limits the ``clk``
spread. ``scripts/clock_groups.tcl`` (one session, slow corner, the views' extracted parasitics
``build/views/shorebird_xpt_slow.spef``) gives each flop's arrival, its branch driver and whether a clock gate lies
on its clock path (``build/back/reports/clock_groups_slow.tsv``); ``scripts/clock_groups.py`` writes the table below
from that file (generated; the table is its output as run on this layout). A line that does not parse fails the
script; it was seen to fail on a two-field line.

.. list-table::
   :header-rows: 1

   * - branch
     - flops
     - gated
     - min (ns)
     - mean (ns)
     - max (ns)
     - spread (ns)
   * - clock_branch_band_0
     - 668
     - no
     - 3.204
     - 3.340
     - 3.439
     - 0.235
   * - clock_branch_band_0
     - 616
     - yes
     - 3.401
     - 3.566
     - 3.723
     - 0.323
   * - clock_branch_band_1
     - 1,867
     - no
     - 3.228
     - 3.401
     - 3.454
     - 0.226
   * - clock_branch_band_1
     - 1,456
     - yes
     - 3.388
     - 3.625
     - 4.116
     - 0.728
   * - clock_branch_band_2
     - 1,664
     - no
     - 3.196
     - 3.371
     - 3.420
     - 0.224
   * - clock_branch_band_2
     - 1,685
     - yes
     - 3.369
     - 3.599
     - 3.902
     - 0.533
   * - clock_branch_band_3
     - 1,483
     - no
     - 3.170
     - 3.205
     - 3.237
     - 0.067
   * - clock_branch_band_3
     - 1,778
     - yes
     - 3.202
     - 3.456
     - 3.695
     - 0.493
   * - clock_branch_corner
     - 429
     - no
     - 3.183
     - 3.340
     - 3.376
     - 0.193
   * - clock_branch_corner
     - 535
     - yes
     - 3.327
     - 3.493
     - 3.805
     - 0.477
   * - clock_branch_north_0
     - 293
     - no
     - 3.415
     - 3.447
     - 3.468
     - 0.053
   * - clock_branch_north_0
     - 1,087
     - yes
     - 3.613
     - 3.970
     - 4.450
     - 0.837
   * - clock_branch_north_1
     - 344
     - no
     - 3.250
     - 3.378
     - 3.413
     - 0.163
   * - clock_branch_north_1
     - 1,123
     - yes
     - 3.651
     - 4.008
     - 4.502
     - 0.851
   * - clock_branch_north_2
     - 388
     - no
     - 3.155
     - 3.296
     - 3.344
     - 0.189
   * - clock_branch_north_2
     - 1,128
     - yes
     - 3.431
     - 3.823
     - 4.186
     - 0.755
   * - clock_branch_north_3
     - 401
     - no
     - 3.495
     - 3.536
     - 3.591
     - 0.096
   * - clock_branch_north_3
     - 1,042
     - yes
     - 3.671
     - 3.938
     - 4.418
     - 0.747
   * - clock_branch_south_0
     - 473
     - no
     - 3.355
     - 3.498
     - 3.529
     - 0.174
   * - clock_branch_south_0
     - 1,112
     - yes
     - 3.593
     - 3.871
     - 4.118
     - 0.525
   * - clock_branch_south_1
     - 679
     - no
     - 3.369
     - 3.514
     - 3.579
     - 0.209
   * - clock_branch_south_1
     - 1,436
     - yes
     - 3.531
     - 3.913
     - 4.302
     - 0.772
   * - clock_branch_south_2
     - 715
     - no
     - 3.382
     - 3.553
     - 3.619
     - 0.237
   * - clock_branch_south_2
     - 1,357
     - yes
     - 3.591
     - 3.984
     - 4.827
     - 1.235
   * - clock_branch_south_3
     - 458
     - no
     - 3.169
     - 3.317
     - 3.341
     - 0.173
   * - clock_branch_south_3
     - 1,491
     - yes
     - 3.308
     - 3.657
     - 3.967
     - 0.659
   * - all
     - 9,862
     - no
     - 3.155
     - 3.381
     - 3.619
     - 0.464
   * - all
     - 15,846
     - yes
     - 3.202
     - 3.759
     - 4.827
     - 1.625

The 9,862 ungated flops arrive within 0.464 ns of each other (3.155 to 3.619 ns), inside the plan's 0.5 ns. The
15,846 flops behind a clock gate arrive 0.378 ns later on average and spread 1.625 ns; the latest, 4.827 ns, are
the row registers behind a packer's slot gate in the branch ``clock_branch_south_2``. On the paths walked by the
script, ungated flops lie 12 to 19 cells from the ``clk`` port and gated flops 13 to 24. The spread of 1.671 ns is
therefore the depth of the gated groups: the gate and the tool's tree below it. The next attempt feeds each clock
gate from an earlier point of its branch, advanced by the delay of its own subtree, as the SRAM taps are fed.
