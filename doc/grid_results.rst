Grid results
------------

Each rail (VDD, VSS) is judged at two powers. The static IR drop is held to 1.6% of 1.2 V (19.2 mV) at the
peak workload's power, which is the specification's 2% at 1.25 times that power, since the drop of a resistive
grid scales with its current. Straps and vias are held to 70% of the technology's DC current limit at 1.25 times
the workload's power.

None of the runs below has given a figure yet. In the first whole sign-off run (``runs/signoff_first.rst``, on the
routed database of ``runs/back_routed.rst``) the ``power`` and ``ir`` checks did not run, because the parasitics did
not fit the layout, and ``make em-check`` failed as unable to run, because the report had no power figure. The
tables list what is measured, and they are filled from the sign-off run of the final database. The estimates at the
assumed power, from the grid and placement stages of ``build/pnr`` (commit 678fe05), are in ``doc/grid.rst`` and in
the specification's power grid section.

Drop and current runs
~~~~~~~~~~~~~~~~~~~~~

The drop comes from the sign-off command's ``power`` and ``ir`` checks (``signoff run signoff/shorebird_xpt.toml
--only power,ir``). Its ``[power]`` table sets the activity and the feed points:

- Activity is taken from the bench's ``+test=workload`` run on the final netlist, over its steady state only. The
  table names that window by the figures ``window_start_ns`` and ``window_end_ns``, which the workload run must
  print.
- The mode is ``func``, and the corner is ``typ_1p20V_25C``. Parasitics are extracted.
- Each rail is fed only at its five TopMetal2 taps, one point at the centre of each tap. The points come from the
  database (``make power-sources``), so they follow the outline. ``make power-sources-check`` compares the
  configuration with the taps of the final database.

The drop analysis writes the current of every grid segment of each rail to ``ir/VDD.current.csv`` and
``ir/VSS.current.csv`` in its output folder, in amperes at the workload's power. ``make em-check`` reads these
files and the figure ``power_mw`` of the same run, scales every current by 1.25, and judges each segment.

Current limits
~~~~~~~~~~~~~~

The limits are the DCCURRENTDENSITY values of the kit's technology LEF (``sg13g2_tech.lef``). A wire's limit is
per um of its width, and a via's limit is per cut.

.. list-table::
   :header-rows: 1

   * - layer
     - limit
     - allowed (70%)
   * - Metal1
     - 1 mA/um
     - 0.7 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.4 mA/um
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
   * - TopMetal2
     - 16 mA/um
     - 11.2 mA/um
   * - Via1 to Via4
     - 0.4 mA/cut
     - 0.28 mA/cut
   * - TopVia1
     - 1.4 mA/cut
     - 0.98 mA/cut
   * - TopVia2
     - 10 mA/cut
     - 7.0 mA/cut

How the segments are judged
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The current files give the two end nodes of each segment and its current, but not its width or cut count. The
check reads these from the database:

- A wire segment's width is the width of the net's metal across the segment at its middle, with touching shapes
  joined. Where segments run side by side in one piece of metal, their currents are added over that width.
- The solver merges the nodes of a via array that lie within half a node pitch (ten routing pitches, at most
  10 um). So each cut is shared among the via segments whose two ends lie within one node pitch of it, and a
  segment's share of cuts is its cut count.
- Segments that lie only in the metal of a cell's or macro's own pins are printed, but not judged. This includes the
  SRAMs' Metal4 supply pins.

The check fails when any judged segment is over 70%, and also when a current file or the report is missing, a line
does not parse, a segment lies on no metal of its net, a via segment has no cut near it, or a layer has no limit. It
was seen to pass and to fail on the hand-made cases in ``tests/cases/em`` (``make em-check-cases``).

Static IR drop
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - rail
     - drop at the workload's power
     - at 1.25 times
     - limit
     - worst instance
   * - VDD
     - not run
     - not run
     - 1.6% (workload), 2% (1.25 times)
     -
   * - VSS
     - not run
     - not run
     - 1.6% (workload), 2% (1.25 times)
     -

Electromigration at 1.25 times the workload's power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table takes the worst segment of each rail and layer from ``make em-check``.

.. list-table::
   :header-rows: 1

   * - rail
     - layer
     - place (um)
     - width or cuts
     - current
     - share of the limit
   * - VDD
     - not run
     -
     -
     -
     -
   * - VSS
     - not run
     -
     -
     -
     -
