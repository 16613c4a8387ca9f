Clock tree: new cells and the placement fences
==============================================

Runs on ``build/pnr/dev/place.odb`` of 06:29 (copied to ``build/back/pnrdev``) and on
``build/pnr/place.odb`` of 08:18 (copied to ``build/back/placed.odb``).

What the tool did
-----------------

Placement puts each unit in an exclusive region. The tree builder, the repairs and the scan
stitcher add cells that belong to no region, and the legalizer may not put them inside another
one. After the tree::

    [INFO DPL-0034] Detailed placement failed on the following 614 instances:
    [INFO DPL-0035]  clkbuf_1_0__f_g_slice\[1\].u_slice.g_input\[1\].u_packer.pointer_clk
    [ERROR DPL-0036] Detailed placement failed.

All 614 served clock gates of inputs 0 to 3, whose units fill the north-west corner region. The
same happened to the scan port buffers at the east pins, next to the control island::

    [INFO DPL-0035]  scan_in_buffer[10]
    [ERROR DPL-0036] Detailed placement failed.

Fixes
-----

* A new cell joins the region whose box holds it (as ``flow/place.tcl`` does for its own new
  cells). That left 480 buffers: the tree builder had put them on the keep-out, off every row.
* A new cell off every row joins the region of most of its loads, or, for the tree builder's
  dummy loads, of the cells on its input net. A first version applied this to every new cell
  outside the regions; it pulled top-level tree buffers into regions up to 1,468 um away, so it
  is now limited to cells off the rows.
* ``detailed_placement -max_displacement {600 600}`` (um), so that such a cell reaches a row of
  its region.
* A scan port buffer joins the region nearest its pin.

.. list-table::
   :header-rows: 1

   * - rule
     - cells that joined a region
     - legalization failures
   * - none
     - 0
     - 614
   * - region box holds the cell
     - 2,247
     - 480
   * - and loads for every cell outside the boxes
     - 4,987
     - 0 (largest move 1,468 um)
   * - and loads only for cells off the rows
     - 9,898 after the tree, 8,734 after repair
     - 0 (largest move 2,538 um, mean 25.6 um)

Timing repair after the tree reached -0.34 ns of setup slack at the slow corner. Hold repair then
added 4,150 buffers, and repair_design had added 4,350; the regions, placed to about 60%, had
no room for them, and legalization pushed cells of the full regions up to 2.5 mm away::

    average displacement       25.6 u
    max displacement         2538.5 u
    worst slack max -4.97

Final fix
---------

``flow/scan.tcl``, the first stage after placement, releases the 26 regions (groups emptied and
destroyed). The units stay where placement put them; legalization only moves cells off the
sites that new cells need, and a new cell takes the nearest free site. The joining rules above
were dropped with the fences. Figures of the back end on a placement without fences are in
``runs/back_unfenced_placement.rst``.

Note for placement: region targets of about 60% leave no room for the 8 to 10% of cells that the
tree and the repairs add.
