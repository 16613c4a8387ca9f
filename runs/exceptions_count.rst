Endpoints of the timing exceptions
==================================

The sign-off run of ``runs/back_outline.rst`` counted 21,202 excepted endpoints of 193,519 timed endpoints
(``runs/signoff.csv``), and no document said what the exceptions cover. We wrote ``scripts/exceptions_table.py``
(``make exceptions-table``), which counts the endpoints that each exception of ``constraints/*.sdc`` covers in each
mode with OpenSTA and writes ``doc/exceptions_table.rst``. It ran on 2026-12-21 with one thread a session, on two
netlists of the frozen RTL (commit 678fe05) and the constraints of commit 2e88c09:

- the synthesized netlist ``build/synth/shorebird_xpt.v`` (92,617 cells), which the committed table holds
  (``make exceptions-table``, 148 s);
- the final netlist of ``runs/back_outline.rst``, ``build/views/shorebird_xpt.v`` (after scan stitching, the clock
  tree, repair and antenna cells), into a table that is not committed (``make exceptions-table
  DOCS_NETLIST=build/views/shorebird_xpt.v DOCS_EXCEPTIONS=build/docs_final/exceptions_table.rst``, 268 s).

Both runs use the slow Liberty of the cells and of the SRAM, ideal clocks and no parasitics.

Results
-------

.. list-table:: Timed endpoints and the path exceptions' endpoints, summed over the six path exceptions
   :header-rows: 1

   * - netlist
     - func
     - shift
     - bist
     - all modes
   * - synthesized, timed endpoints
     - 39,567
     - 37,117
     - 39,551
     - 116,235
   * - synthesized, path exceptions
     - 128
     - 20,882
     - 128
     - 21,138
   * - final, timed endpoints
     - 65,323
     - 62,905
     - 65,291
     - 193,519
   * - final, path exceptions
     - 128
     - 20,946
     - 128
     - 21,202
   * - sign-off run of ``runs/back_outline.rst``
     -
     -
     -
     - 21,202 excepted of 193,519 timed

On the final netlist the timed endpoints of the three modes add up to sign-off's 193,519, and the endpoints of the
six path exceptions (three maximum delays and three hold false paths), summed over the exceptions and the modes,
add up to sign-off's 21,202. The case analyses are not in that sum. They cover far more endpoints: ``scan_en`` held
at 0 covers 26,463 in func and bist, the scan-enable pins of the 25,740 flops among them, and ``test_mode`` held
covers 10,379 to 10,411.

The synthesized netlist has fewer timed endpoints because its flops' scan inputs are still open, so their scan
paths do not exist yet. Its path exceptions cover 64 fewer endpoints in shift mode, because the reset pin reaches
10,383 endpoints there against 10,415 in the final netlist.

Not counted: hold checks on their own (a ``-hold`` false path is counted on the setup paths that it selects),
parasitics and the propagated clock tree.
