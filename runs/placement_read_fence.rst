Placement trial: the south banks' read sides fenced in the band
===============================================================

``flow/place.tcl`` with ``PNR_READ_FENCE=1`` at 17:15 on 2026-12-20, ``PNR_DIR=build/pnr_read``, on the grid and
netlist of ``runs/placement_keepout_channel.rst``, 4 threads.

Why
---

After the clock tree, 73.5% of the global route's overflow lay over the macros (``runs/placement_keepout_channel.rst``).
The unfenced placer puts the read sides of the south banks in the south channels; each read side's word goes to
all four crossbar groups, one in each south channel, so those words cross the macro pairs, where only Metal5 runs.
The plan puts the read sides in the band. The trial holds the read sides of banks 4k+2 and 4k+3 in an exclusive
region at the bottom of band column k, sized for them at 55% (241.92 um of the band's height in columns 0 to 2,
283.50 um in column 3; 5,446 to 5,572 cells each).

Result
------

::

    place: before timing repair WNS -3.412 ns, TNS -595.8 ns
    wns_ns 0.089  tns_ns 0.0          (slow corner, func, placement parasitics)

    Layer     Resource   Demand   Usage     Total overflow   (5 rip-up rounds, clock left out)
    Metal2     418,336  278,694   66.62%      2,400
    Metal3     739,152  446,739   60.44%      8,877
    Metal4   1,012,219  543,546   53.70%      4,403
    Metal5   1,353,843  355,813   26.28%      9,588
    Total    3,523,550 1,624,792  46.11%     25,268

Setup is met, but the overflow is 25,268 against 10,963 without the fences. 77.2% of the listed overflow lies over
the macros, most over the south macro pair between channels 1 and 2 and at the north end of south channel 2
(``runs/placement_read_fence_congestion.png``). The trackers and packers of the south banks left the band for the
south channels (south channels at 61 to 66%), so their rows and the read sides' SRAM data now both cross between
band and channel. The hypothesis that the read sides' words over the macros decide the overflow is not borne out
by this trial; the flow leaves the fences off. Which nets make the overflow over the south macro pairs has not
been measured net by net.

Nets over the south macros
--------------------------

A count on the placement of ``runs/placement_keepout_channel.rst`` (``build/pnr_gap/place.odb``): signal nets
whose pins all lie below the band (y under 799.6 um) and whose pins' x span covers a whole south macro, so that the
net must cross that macro or leave the south row. There are 1,035. By the units of their pins (instance path):

.. list-table::
   :header-rows: 1

   * - units on the net
     - nets
   * - buffers only (repair and tree buffers at the top level)
     - 230
   * - SRAM wrapper of one bank slice
     - 179
   * - read side
     - 141
   * - crossbar group
     - 104
   * - scheduler
     - 91
   * - BIST compare
     - 67
   * - SRAM wrapper, BIST compare and read side (SRAM read data)
     - 62
   * - packer
     - 58
   * - out lanes
     - 35
   * - out lanes and crossbar
     - 24
   * - other
     - 44

Most are nets inside one bank slice whose cells lie in two channels, one on each side of a macro: the unfenced
placer spreads a slice's wrapper, scheduler, BIST compare and read side into the neighbouring channel. Keeping
each bank slice's logic in the channel that its macro's pins face is the change that this count points to. It
was not tried in this session.
