Region densities after placement
================================

``make place`` on the synthesized netlist (98,706 cells; 143,271 placed, with 21,759 tie cells, 1,068 port
buffers and 21,971 repair buffers). Each cell counts for the region the plan gives it, a repair buffer for the
fence it joined; row area is the region's rows. The limit is 60%. Before repair, the cells and tie cells filled
57.3% of all rows; the sub-boxes were sized for that, and the channels with their spills and the read sides'
mouths for 68.5%, the lowest fill at which the band held both. The corner and north channel 0 stay part empty.

================= ======= ============= ============= ======== ========
region            cells   cell area um2 row area um2  density  outside
================= ======= ============= ============= ======== ========
(band, free)            0             0             0        -        0
control             2,154        41,299        65,289    63.3%        0
corner              7,096       168,534       343,531    49.1%        0
crossbar_0          2,310        66,378       107,486    61.8%        0
crossbar_1          3,080        74,205       107,851    68.8%        0
crossbar_2          2,688        69,219       107,851    64.2%        0
crossbar_3          2,509        68,693       108,374    63.4%        0
mouth_north_0       6,975       124,637       325,942    38.2%        0
mouth_north_1       6,892       123,755       205,014    60.4%        0
mouth_north_2       6,951       125,203       205,162    61.0%        0
mouth_north_3       6,853       122,933       170,070    72.3%        0
mouth_south_0       6,824       122,632       203,675    60.2%        0
mouth_south_1       6,994       124,297       204,383    60.8%        0
mouth_south_2       6,889       124,107       204,383    60.7%        0
mouth_south_3       7,139       125,535       172,216    72.9%        0
north_0             1,948        38,420       210,964    18.2%        0
north_1             9,148       209,333       282,821    74.0%        0
north_2             9,233       209,852       282,493    74.3%        0
north_3             9,173       209,502       282,611    74.1%        0
outputs_0             695        16,448        26,273    62.6%        0
outputs_1             723        16,614        26,273    63.2%        0
outputs_2             692        16,453        26,273    62.6%        0
outputs_3             714        16,487        26,273    62.8%        0
south_0             8,782       204,483       314,506    65.0%        0
south_1             8,871       205,789       314,506    65.4%        0
south_2             8,972       208,527       314,506    66.3%        0
south_3             8,966       207,996       314,506    66.1%        0
================= ======= ============= ============= ======== ========
total             143,271     3,041,330     4,953,229    61.4%         
================= ======= ============= ============= ======== ========
