Global-route congestion after placement
=======================================

``make place``: global route of all 144,998 nets on the placement (5 rip-up rounds, 6 min 19 s), Metal2 to Metal5,
adjustments 0.65 on Metal2, 0.5 on Metal3, 0.15 above. ``runs/pnr_congestion.png`` maps the overflow of the
20,000 congested edges that the router's report lists (56,702 of the 355,832 total), in 25 um tiles, over the
macros (blue) and the keep-out.

.. code-block:: text

   Layer     Resource   Demand   Usage     Total overflow
   Metal2     294,950  344,582  116.83%     94,724
   Metal3     805,676  613,957   76.20%     22,948
   Metal4     704,107  791,057  112.35%    210,399
   Metal5   1,425,079  886,673   62.22%     27,761
   Total    3,229,812 2,636,269  81.62%    355,832

Of the listed overflow, 45% lies over the macros, where only Metal5 crosses east-west: slice buses (write data,
record rows, tracker status) run from the trackers and packers across the macros to their scheduler and read side.
The rest lies in the full channels (south channel 3 12.7%, north channels 1 to 3, 11%) and in the crossbar boxes
(11.6%). The placement does not route as it stands: the vertical layers are over 100% used.
