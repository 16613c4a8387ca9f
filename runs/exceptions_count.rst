Endpoints of the timing exceptions
==================================

The sign-off run of ``runs/back_outline.rst`` counted 21,202 excepted endpoints of 193,519 timed endpoints
(``runs/signoff.csv``), and no document said what the exceptions cover. We wrote ``scripts/exceptions_table.py``
(``make exceptions-table``), which counts the endpoints that each exception of ``constraints/*.sdc`` covers in each
mode with OpenSTA and writes ``doc/exceptions_table.rst``. It ran on 2026-12-21 with one thread a session, with the constraints of commit 2e88c09, on three netlists:

- the synthesized netlist of the frozen RTL (commit 678fe05, 92,617 cells), which ``runs/back_outline.rst``
  placed (``make exceptions-table``, 148 s);
- the synthesized netlist ``build/synth/shorebird_xpt.v`` of 12:54 (92,649 cells), from the RTL of commit 2e88c09
  with one copy of the output tick in each out lane (``bank_slice.sv``, ``ref_timing.sv``, ``out_lane.sv`` and
  ``shorebird_xpt.sv`` changed; ``build/synth/shorebird_xpt.v.inputs``), which the committed table holds;
- the final netlist of ``runs/back_outline.rst``, ``build/views/shorebird_xpt.v`` (frozen RTL after scan stitching,
  the clock tree, repair and antenna cells), into a table that is not committed (``make exceptions-table
  DOCS_NETLIST=build/views/shorebird_xpt.v DOCS_EXCEPTIONS=build/docs_final/exceptions_table.rst``, 268 s).

All use the slow Liberty of the cells and of the SRAM, ideal clocks and no parasitics.

Results
-------

.. list-table:: Timed endpoints and the path exceptions' endpoints, summed over the six path exceptions
   :header-rows: 1

   * - netlist
     - func
     - shift
     - bist
     - all modes
   * - synthesized, frozen RTL, timed endpoints
     - 39,567
     - 37,117
     - 39,551
     - 116,235
   * - synthesized, frozen RTL, path exceptions
     - 128
     - 20,882
     - 128
     - 21,138
   * - synthesized, out lanes' own tick, timed endpoints
     - 39,631
     - 37,181
     - 39,615
     - 116,427
   * - synthesized, out lanes' own tick, path exceptions
     - 128
     - 20,946
     - 128
     - 21,202
   * - final, frozen RTL, timed endpoints
     - 65,323
     - 62,905
     - 65,291
     - 193,519
   * - final, frozen RTL, path exceptions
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

The synthesized netlists have fewer timed endpoints because their flops' scan inputs are still open, so their
scan paths do not exist yet. In shift mode the reset pin reaches 10,383 endpoints in the frozen RTL's synthesized
netlist and 10,415 in its final netlist. The 32 more are the inputs of antenna diodes on the reset nets: the
maximum delay from ``rst_n`` ends a path at them, although they have no timing check. In the netlist with the out
lanes' own tick the reset pin reaches 10,415 endpoints as well: 32 more than in the frozen RTL's synthesized
netlist, as many as the flops that the change adds. The equal sum of 21,202 on that netlist is therefore a
coincidence of the two differences.

Not counted: hold checks on their own (a ``-hold`` false path is counted on the setup paths that it selects),
parasitics and the propagated clock tree.
