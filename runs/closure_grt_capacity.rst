Global-route capacity over the macros
=====================================

Probes on the placed database of the full pass on the fixed outline (``build/pnr/place.odb`` of
``runs/back_outline.rst``: RTL of commit 678fe05, flow of commit e11ba99), run with
``scripts/grt_capacity.tcl`` and summarised with ``scripts/grt_capacity.py``. The probe reads the placed design
from its DEF with the kit's views, removes every signal net but three two-pin nets, routes them, and reads the
capacity and usage per tile and layer that the global router writes to the database. With no other nets routed,
the usage is what the router counts as blocked. Tiles are 7.2 um square from the die's origin; Metal5 has 17
tracks a tile and Metal4 15. The flow's layer adjustments applied (0.15 on Metal4 and Metal5).

Where the overflow lay
----------------------

The global route after the clock tree of that pass (``build/back/reports/congestion.rpt``) lists 877 units of
overflow: 787 horizontal, 90 vertical. 863 of them lie over a macro; 832 in the tile columns 20 to 60 um from the
macro's pin edge, spread over the macro's height. Over a macro only Metal5 runs horizontally: the macro's LEF
obstructs Metal1 and Metal3 over its whole outline and Metal2 and Metal4 in most of it.

Metal5 usage before any net is routed
-------------------------------------

Mean usage per tile column over the macro of bank 6 (x 882.72 to 1,074.06 um, pin edge east), Metal5, of 17:

.. list-table::
   :header-rows: 1

   * - probe
     - Metal5, most columns
     - Metal5, column 142 (x 1,022.4 to 1,029.6 um, 44 to 52 um from the pin edge)
   * - the kit's LEF
     - 13.6
     - 15.4
   * - a copy of the LEF without its Metal4 obstruction
     - 5.1
     - 5.1
   * - the macros removed
     - 5.1
     - 5.1

Of the 5.1 tracks, 3 are the adjustment of 0.15 and the rest the grid's Metal5 straps over the macros. With the
kit's LEF the router counts 8.5 more Metal5 tracks a tile as used over every macro, and 10.3 more in the column
where the obstruction's stripes are joined. The macro's LEF has no shape on Metal5. The turned macros' Metal4
obstruction stripes run across Metal4's routing direction, and the router charges them against the Metal5 tracks
above. The probe without the macros also shows that the grid's straps add 2 tracks a tile at most; two probes of
the earlier record (``runs/back_outline.rst``) had already shown that removing the grid's TopMetal1 or Metal5
shapes leaves the overflow as it was.

The detailed router sees no obstruction on Metal5 over a macro, but follows the global route's guides: on the
routed layout of that pass, 2.2 Metal5 wires a tile row cross the macro of bank 6 at x = 980 um.

Consequence for the flow
------------------------

Every net that crosses a macro on Metal5 passes the column with 1.6 free tracks (17 less 15.4), and the nets that
cannot cross are sent round the macros' corners. The flow now gives Metal5 no adjustment (``route_adjustments`` in
``flow/config.tcl``): a tile over a macro then has 6.4 free Metal5 tracks in the router's count, and 4.6 in the
joining column. Metal5 was the least used layer of that pass's global route (20.2% of its resources).

Commands
--------

::

    openroad -exit -no_init <<< 'read_db build/pnr/place.odb; write_def /tmp/probe/place.def'
    GRT_PROBE_DEF=/tmp/probe/place.def GRT_PROBE_OUT=/tmp/probe/lef_orig.csv openroad -exit -no_init scripts/grt_capacity.tcl
    GRT_PROBE_LEF=/tmp/probe/sram_noobs4.lef GRT_PROBE_DEF=/tmp/probe/place.def GRT_PROBE_OUT=/tmp/probe/lef_noobs4.csv \
      openroad -exit -no_init scripts/grt_capacity.tcl
    python3 scripts/grt_capacity.py /tmp/probe/lef_orig.csv 882.72 11.34 1074.06 795.82

The LEF copy without the Metal4 obstruction was made outside the repository from the kit's
``RM_IHPSG13_1P_512x64_c2_bm_bist.lef`` by deleting the Metal4 rectangles of its ``OBS`` section. The probe
without macros removed the 16 macro instances from the database in the probe's session. Neither copy nor probe
database is part of the flow.
