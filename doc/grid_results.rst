Grid results
------------

Each rail (VDD, VSS) is judged at two powers. The static IR drop is held to 1.6% of 1.2 V (19.2 mV) at the
peak workload's power, which is the specification's 2% at 1.25 times that power, since the drop of a resistive
grid scales with its current. Straps and vias are held to 70% of the technology's DC current limit at 1.25 times
the workload's power.

Signed-off layout: closing ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the final database of ``runs/closure_eco2.rst`` (the closure pass's layout after the closing ECO; the same die and
grid, with 30 same-net gaps on Metal5 joined in the finish), the whole ``signoff run signoff/shorebird_xpt.toml
--record`` measured 257.9 mW on the workload and a drop of 0.350% (4.20 mV, at
``clkbuf_0_g_slice[3].u_slice.g_input[1].u_tracker.count_clk``, (638.16, 1,270.59) um) on VDD and 0.359% (4.31 mV, at
``clock_trunk_west_2``, (407.76, 1,251.57) um) on VSS, against 1.6%. At 1.25 times that power the drop is 1.25 times
as large: 0.437% and 0.449%, against 2%. ``make em-check`` passed: 2,110,254 strap and via segments within 70% of the
limit at 1.25 times 257.9 mW, worst 58.0% on the VSS Metal5 strap of the macro grid at (2,925.5, 2,480.6) um under
the north 5W/6 VSS tap; 119,646 segments that lie only on instance pins are not judged (worst 76.6%, a macro's
Metal4 pin beside that strap). Drop maps: ``runs/closure_eco2_ir_VDD.png``, ``runs/closure_eco2_ir_VSS.png``. These
are the figures of the signed-off layout.

Earlier passes
~~~~~~~~~~~~~~

The subsections below keep the figures of earlier passes for comparison. The tables further below come from the
sign-off run of the final database of ``runs/back_frozen.rst`` (RTL of commit 678fe05, flow of commit 82e9192,
``build/out/signoff``). In the first whole sign-off run (``runs/signoff_first.rst``)
the ``power`` and ``ir`` checks did not run, because the parasitics did not fit the layout. The estimates at the
assumed power, from the grid and placement stages of ``build/pnr`` (commit 678fe05), are in ``doc/grid.rst`` and in
the specification's power grid section; they assumed 525.5 to 633.7 mW, against the 263.2 mW measured on the
workload.

Outline sized for the routed cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the final database of ``runs/back_outline.rst`` (die 3,506.40 by 2,506.14 um, flow of commit e11ba99), with
the feed points of that die's taps (``make power-sources``), ``signoff run signoff/shorebird_xpt.toml --only
power,ir -j 3 --out build/out/signoff_ir`` measured 268.09 mW on the workload and a drop of 0.425% (5.10 mV, at
``clkbuf_4_3_0_clk_regs``, (1,551.3, 695.1) um) on VDD and 0.406% (4.87 mV, at ``u_reg.we_pin_reg``, (3,495.8,
1,084.9) um) on VSS, against 1.6% (``runs/outline_ir_VDD.png``, ``runs/outline_ir_VSS.png``).
``make em-check POWER_SIGNOFF=build/out/signoff_ir`` passed: 2,148,410 strap and via segments within 70% of the
limit at 1.25 times that power, worst 60.1% on a VSS Metal5 strap of the macro grid at (2,925.5, 2,480.6) um, under
the north 5W/6 VSS tap, and 43.4% on the TopVia1 array beside it (``build/power/em/em_check.txt``). The tables below
are of the frozen outline.

Closure pass on the fixed outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the final database of ``runs/closure_pass.rst`` (RTL of commit e44b654, the same die and grid), the whole
``signoff run signoff/shorebird_xpt.toml --record`` measured 257.8 mW on the workload and a drop of 0.350% (4.19 mV,
at ``clkbuf_0_g_slice[3].u_slice.g_input[1].u_tracker.count_clk``, (638.16, 1,270.59) um) on VDD and 0.359% (4.31
mV, at ``clock_trunk_west_2``, (407.76, 1,251.57) um) on VSS, against 1.6%. At 1.25 times that power the drop is
1.25 times as large: 0.437% and 0.449%, against 2%. ``make em-check`` passed: 2,107,816 strap and via segments within
70% of the limit at 1.25 times 257.8 mW, worst 57.9% on a VSS Metal5 strap of the macro grid at (2,925.5, 2,480.6) um
under the north 5W/6 VSS tap; 118,940 segments that lie only on instance pins are not judged (worst 76.5%, a
macro's Metal4 pin beside that strap). Drop maps: ``runs/closure_ir_VDD.png``, ``runs/closure_ir_VSS.png``.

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
     - 5.73 mV, 0.477% (263.2 mW)
     - 7.16 mV, 0.597% (scaled)
     - 1.6% (workload), 2% (1.25 times)
     - at (2,221.2, 377.5) um, in south channel 2
   * - VSS
     - 4.62 mV, 0.385% (263.2 mW)
     - 5.78 mV, 0.481% (scaled)
     - 1.6% (workload), 2% (1.25 times)
     - at (741.8, 1,614.1) um, in the channel beside the keep-out

The maps (``make ir-maps``, ``scripts/ir_map.py``; the worst drop of each 25 um tile) are ``runs/frozen_ir_VDD.png``
and ``runs/frozen_ir_VSS.png``. The drop at 1.25 times the power is the measured drop scaled by 1.25.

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
     - Metal1
     - (2,691.0, 22.7)
     - 0.440 um
     - 0.1549 mA
     - 35.2%
   * - VDD
     - Via1
     - (2,679.5, 22.7)
     - 8.0 cuts
     - 0.1906 mA
     - 6.0%
   * - VDD
     - Via2
     - (2,679.6, 22.7)
     - 8.0 cuts
     - 0.1906 mA
     - 6.0%
   * - VDD
     - Via3
     - (2,679.6, 22.7)
     - 8.0 cuts
     - 0.1906 mA
     - 6.0%
   * - VDD
     - Via4
     - (2,684.5, 2,297.8)
     - 9.7 cuts
     - 1.0140 mA
     - 26.1%
   * - VDD
     - Metal5
     - (2,693.7, 2,297.2)
     - 2.810 um
     - 1.3175 mA
     - 23.4%
   * - VDD
     - TopVia1
     - (2,680.5, 2,296.6)
     - 3.4 cuts
     - 0.7491 mA
     - 15.6%
   * - VDD
     - TopMetal1
     - (1,591.9, 2,313.0)
     - 30.000 um
     - 33.2950 mA
     - 7.4%
   * - VDD
     - TopVia2
     - (530.7, 125.7)
     - 3.1 cuts
     - 1.4000 mA
     - 4.5%
   * - VDD
     - TopMetal2
     - (2,671.8, 2,289.5)
     - 30.000 um
     - 54.0025 mA
     - 11.3%
   * - VSS
     - Metal1
     - (2,735.3, 26.5)
     - 0.440 um
     - 0.1401 mA
     - 31.8%
   * - VSS
     - Via1
     - (559.8, 2,294.5)
     - 8.0 cuts
     - 0.1921 mA
     - 6.0%
   * - VSS
     - Via2
     - (559.9, 2,294.5)
     - 8.0 cuts
     - 0.1921 mA
     - 6.0%
   * - VSS
     - Via3
     - (559.9, 2,294.5)
     - 8.0 cuts
     - 0.1921 mA
     - 6.0%
   * - VSS
     - Via4
     - (2,708.3, 2,291.5)
     - 10.6 cuts
     - 1.8862 mA
     - 44.6%
   * - VSS
     - Metal5
     - (2,705.1, 2,291.2)
     - 2.810 um
     - 1.8462 mA
     - 32.9%
   * - VSS
     - TopVia1
     - (2,706.8, 2,291.1)
     - 3.7 cuts
     - 1.7950 mA
     - 35.0%
   * - VSS
     - TopMetal1
     - (2,730.5, 2,254.6)
     - 30.000 um
     - 26.7925 mA
     - 6.0%
   * - VSS
     - TopVia2
     - (2,719.6, 2,265.1)
     - 6.5 cuts
     - 2.4238 mA
     - 3.7%
   * - VSS
     - TopMetal2
     - (552.1, 21.7)
     - 30.000 um
     - 55.8575 mA
     - 11.6%

``make em-check`` (``scripts/em_check.py``) on the sign-off run's currents at 1.25 times 263.23 mW: "EM PASS: 2012161
strap and via segments within 70% of the limit" (``build/power/em/em_check.txt``). The worst judged segment is the
VSS Via4 array at (2,708.3, 2,291.5) um, on an SRAM strap under the north 5W/6 VSS tap, at 44.6% of the
limit. Segments in the metal of cells' and macros' own pins are not judged; the worst of them is a Metal1 pin at
(2,682.4, 15.5) um at 94.8%.
