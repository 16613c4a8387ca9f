Arrival of clk at the flops by branch, gated and ungated, at slow on the final database of the first pass of release 1.1 (project commit 682791b; runs/release_1_1_first_pass.rst): written by scripts/clock_groups.py from the per-flop arrivals of scripts/clock_groups.tcl at slow, whose least and greatest arrivals equal those of make clock-final on the views' slow SPEF.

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
     - 3.103
     - 3.262
     - 3.332
     - 0.229
   * - clock_branch_band_0
     - 669
     - yes
     - 3.178
     - 3.296
     - 3.382
     - 0.204
   * - clock_branch_band_1
     - 1,867
     - no
     - 3.131
     - 3.248
     - 3.320
     - 0.189
   * - clock_branch_band_1
     - 1,501
     - yes
     - 3.171
     - 3.283
     - 3.388
     - 0.217
   * - clock_branch_band_2
     - 1,664
     - no
     - 3.074
     - 3.173
     - 3.284
     - 0.210
   * - clock_branch_band_2
     - 1,823
     - yes
     - 2.876
     - 3.201
     - 3.328
     - 0.452
   * - clock_branch_band_3
     - 1,483
     - no
     - 3.101
     - 3.214
     - 3.285
     - 0.184
   * - clock_branch_band_3
     - 1,903
     - yes
     - 3.106
     - 3.256
     - 3.352
     - 0.246
   * - clock_branch_corner
     - 429
     - no
     - 3.159
     - 3.295
     - 3.382
     - 0.222
   * - clock_branch_corner
     - 556
     - yes
     - 3.249
     - 3.348
     - 3.448
     - 0.198
   * - clock_branch_north_0
     - 293
     - no
     - 3.218
     - 3.311
     - 3.374
     - 0.156
   * - clock_branch_north_0
     - 986
     - yes
     - 3.222
     - 3.335
     - 3.436
     - 0.214
   * - clock_branch_north_1
     - 344
     - no
     - 3.251
     - 3.307
     - 3.365
     - 0.113
   * - clock_branch_north_1
     - 1,074
     - yes
     - 2.989
     - 3.327
     - 3.427
     - 0.438
   * - clock_branch_north_2
     - 388
     - no
     - 3.202
     - 3.284
     - 3.374
     - 0.172
   * - clock_branch_north_2
     - 1,039
     - yes
     - 3.173
     - 3.316
     - 3.460
     - 0.286
   * - clock_branch_north_3
     - 401
     - no
     - 3.181
     - 3.241
     - 3.298
     - 0.116
   * - clock_branch_north_3
     - 923
     - yes
     - 3.157
     - 3.259
     - 3.344
     - 0.187
   * - clock_branch_south_0
     - 473
     - no
     - 3.041
     - 3.205
     - 3.283
     - 0.242
   * - clock_branch_south_0
     - 1,092
     - yes
     - 3.059
     - 3.225
     - 3.335
     - 0.276
   * - clock_branch_south_1
     - 679
     - no
     - 3.189
     - 3.250
     - 3.339
     - 0.150
   * - clock_branch_south_1
     - 1,541
     - yes
     - 3.169
     - 3.260
     - 3.354
     - 0.185
   * - clock_branch_south_2
     - 715
     - no
     - 3.160
     - 3.231
     - 3.296
     - 0.136
   * - clock_branch_south_2
     - 1,266
     - yes
     - 2.923
     - 3.238
     - 3.346
     - 0.423
   * - clock_branch_south_3
     - 458
     - no
     - 2.990
     - 3.080
     - 3.145
     - 0.154
   * - clock_branch_south_3
     - 1,473
     - yes
     - 3.025
     - 3.101
     - 3.206
     - 0.181
   * - all
     - 9,862
     - no
     - 2.990
     - 3.227
     - 3.382
     - 0.391
   * - all
     - 15,846
     - yes
     - 2.876
     - 3.253
     - 3.460
     - 0.583
