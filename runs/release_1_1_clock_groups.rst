Arrival of clk at the flops by branch, gated and ungated, at slow on the final database of release 1.1 (second pass; runs/release_1_1.rst): written by scripts/clock_groups.py from the per-flop arrivals of scripts/clock_groups.tcl at slow on the views' slow SPEF.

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
     - 3.114
     - 3.207
     - 3.289
     - 0.175
   * - clock_branch_band_0
     - 669
     - yes
     - 3.144
     - 3.229
     - 3.303
     - 0.159
   * - clock_branch_band_1
     - 1,867
     - no
     - 3.127
     - 3.213
     - 3.291
     - 0.164
   * - clock_branch_band_1
     - 1,501
     - yes
     - 3.132
     - 3.234
     - 3.327
     - 0.195
   * - clock_branch_band_2
     - 1,664
     - no
     - 3.207
     - 3.310
     - 3.407
     - 0.200
   * - clock_branch_band_2
     - 1,823
     - yes
     - 3.205
     - 3.330
     - 3.449
     - 0.244
   * - clock_branch_band_3
     - 1,483
     - no
     - 3.101
     - 3.211
     - 3.264
     - 0.163
   * - clock_branch_band_3
     - 1,903
     - yes
     - 3.118
     - 3.246
     - 3.329
     - 0.211
   * - clock_branch_corner
     - 429
     - no
     - 3.053
     - 3.182
     - 3.240
     - 0.187
   * - clock_branch_corner
     - 556
     - yes
     - 3.138
     - 3.235
     - 3.304
     - 0.165
   * - clock_branch_north_0
     - 293
     - no
     - 3.182
     - 3.248
     - 3.317
     - 0.135
   * - clock_branch_north_0
     - 986
     - yes
     - 3.142
     - 3.273
     - 3.381
     - 0.239
   * - clock_branch_north_1
     - 344
     - no
     - 3.258
     - 3.311
     - 3.377
     - 0.119
   * - clock_branch_north_1
     - 1,074
     - yes
     - 3.220
     - 3.339
     - 3.435
     - 0.215
   * - clock_branch_north_2
     - 388
     - no
     - 3.262
     - 3.357
     - 3.412
     - 0.150
   * - clock_branch_north_2
     - 1,039
     - yes
     - 3.265
     - 3.377
     - 3.472
     - 0.207
   * - clock_branch_north_3
     - 401
     - no
     - 3.229
     - 3.326
     - 3.377
     - 0.148
   * - clock_branch_north_3
     - 923
     - yes
     - 3.226
     - 3.345
     - 3.463
     - 0.238
   * - clock_branch_south_0
     - 473
     - no
     - 3.003
     - 3.113
     - 3.196
     - 0.193
   * - clock_branch_south_0
     - 1,092
     - yes
     - 3.029
     - 3.129
     - 3.231
     - 0.201
   * - clock_branch_south_1
     - 679
     - no
     - 3.118
     - 3.187
     - 3.281
     - 0.164
   * - clock_branch_south_1
     - 1,541
     - yes
     - 3.102
     - 3.197
     - 3.306
     - 0.204
   * - clock_branch_south_2
     - 715
     - no
     - 3.184
     - 3.267
     - 3.344
     - 0.160
   * - clock_branch_south_2
     - 1,266
     - yes
     - 3.159
     - 3.267
     - 3.370
     - 0.211
   * - clock_branch_south_3
     - 458
     - no
     - 3.097
     - 3.164
     - 3.236
     - 0.139
   * - clock_branch_south_3
     - 1,473
     - yes
     - 3.094
     - 3.182
     - 3.288
     - 0.195
   * - all
     - 9,862
     - no
     - 3.003
     - 3.237
     - 3.412
     - 0.409
   * - all
     - 15,846
     - yes
     - 3.029
     - 3.259
     - 3.472
     - 0.443
