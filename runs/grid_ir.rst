Power grid: static drop and current density on the placed cells
================================================================

Runs on the outline of the synthesized netlist (92,669 cells, die 3,234.24 by 2,313.36 um). The grid was built
with ``make grid PNR_DIR=build/grid_dev``. The placed cells are those of ``build/pnr/place.odb`` of 13:40
(117,865 instances after repair) and ``build/pnr/place_global.odb`` of 13:20. A scratch script outside the flow
copied their positions onto a grid database, connected the supply pins with ``global_connect`` and ran the flow's
``static_drop``. Cells of the global placement were moved to the nearest row first. Power is the assumed one
(``doc/grid.rst``); no workload power exists yet.

What the tools reported
-----------------------

The placement stage read the placed drop of the grid then in use (35 um TopMetal1 at W/21, full-width via
stacks)::

    power_mw cells 504.5 srams 117.9 total 622.4
    drop VDD 27.04 mV 2.253 % at g_slice\[4\].u_slice.g_input\[0\].u_read.cell650 (858.2400, 1753.4260)
    drop VSS 27.84 mV 2.320 % at g_slice\[11\].u_slice.g_input\[0\].u_read.cell380 (2218.5800, 253.5500)

PSM's own report of the same run gave a total power of 5.26e-01 W. The same cells on the same grid, in a session
without Liberty or the platform's RC, read 12.01 mV (VDD) and 12.19 mV (VSS) at 6.22e-01 W.

Diagnosis
---------

The placed figure came mostly from three faults of the analysis:

- ``flow/place.tcl`` sources the platform's ``setRC.tcl`` before the analysis. ``set_layer_rc`` overwrites the
  database's resistances as well as the estimator's, and PSM takes the estimator's. In that session Metal1 had
  1.367 ohm per square (the kit's LEF: 0.135), Via1 to Via4 2 ohm per cut (20), TopVia1 0.4 (4.0) and TopVia2
  0.22 (2.2). Metal1 rails thus read ten times their drop, most of all where a rail runs far past its last
  strap. An earlier run's single Metal1 rail at 44 mV among neighbours at 5 to 15 mV fits this; that outline
  no longer exists, so it was not rerun.
- With Liberty loaded, PSM adds each instance's Liberty power at default activities to the power that the flow
  sets, and reports only the latter. On the same cells this raised the drop 1.33 times everywhere.
- Placement adds 25,412 instances (tie cells and repair buffers) and never runs ``global_connect``: their 50,824
  supply pins are on no net, so they drew nothing: PSM solved for 526 mW of the 622.4 mW that the report gave.

The grid itself had four faults:

- The last TopMetal2 VSS strap (y 2,271.34 to 2,301.34 um) ran through the three north VDD taps (y from
  2,293.36 um), a short between the rails that the drop analysis, which solves one net at a time, cannot see. The
  first VDD strap lay 1.34 um from the two south VSS taps (TM2.b: 2 um).
- Metal1 rails ran far past their last strap of the net: 115.5 um for the VDD rails of north channel 0, whose
  only VDD strap crossed at x = 963.6 um, and 106 um for the VSS rails at the east end of south channel 2. The
  worst placed points lay there.
- Each Metal1 to TopMetal1 via stack was as wide as its 35 um strap, with a Metal2, Metal3 and Metal4 bar
  across every rail. Metal2 and Metal4 run vertically, so 45% of the core's width had no vertical track in the
  rows. The global router's resource table (Metal2 66.38%, Metal4 20.26% reduction, mostly the layer
  adjustments) does not show these bars.
- Current density (``scripts/em_check.py`` on the global placement, 525.7 mW, at 1.25 times): 151 segments over
  70% of the limit. The worst were Metal1 rails beside the full-width stacks under the south W/6 VSS tap
  (391.5%), and the Metal5 strap (94.3%) and TopVia1 array (115.2%) at the supply point of SRAM
  ``g_slice[12]`` under the north 5W/6 taps.

Fix
---

In ``flow/config.tcl``, ``static_drop`` sets the kit's resistances from the technology LEF for the analysis and
puts the session's back afterwards, takes each instance's Liberty power off the power it sets, and stops with an
error when a supply pin is on no net. Run as placement runs it (both Liberty files, ``constraints/func.sdc`` and
``setRC.tcl`` loaded) on the chosen grid with every cell connected, it read 11.34 mV (VDD) and 10.46 mV (VSS), as
the session without them did, and left Metal1 at the session's 1.367 ohm per square. On ``build/pnr/place.odb``
it stops::

    Error: place_session_drop.tcl, 10 static_drop: 50824 supply pins on no net, such as tie_iehi_231/VDD
    tie_iehi_231/VSS tie_iehi_230/VDD; run global_connect after adding cells

Placement needs a ``global_connect`` after its tie cells and after repair before its figure can be read.

In ``flow/grid.tcl``:

- TopMetal1 33 um wide at W/30 (10 pairs a third), which still clears the keep-out's east edge by 2 um. No rail
  end at a macro or the keep-out lies more than 86 um from a stack of its net (115.5 um before).
- TopMetal2 pairs fitted between the taps' bands, 5 um clear of them (pitch 99.26 um); a TopMetal2 finger from
  each tap to the nearest strap of its net, through a gap in the other net's strap.
- Metal1 to TopMetal1 stacks of 8 cuts (3.16 um) at the strap's centre.

.. list-table:: Static drop, worst instance, at the assumed power
   :header-rows: 1

   * - cells
     - grid
     - power
     - VDD
     - VSS
   * - spread evenly (grid stage)
     - 35 um W/21, full stacks
     - 525.7 mW
     - 9.38 mV, 0.781%
     - 9.27 mV, 0.772%
   * - spread evenly (grid stage)
     - 33 um W/30, 8-cut stacks, fingers
     - 525.7 mW
     - 7.01 mV, 0.584%
     - 8.21 mV, 0.684%
   * - global placement
     - 35 um W/21, full stacks
     - 525.7 mW
     - 10.04 mV, 0.837%
     - 10.18 mV, 0.849%
   * - global placement
     - 33 um W/30, full stacks, fingers
     - 525.7 mW
     - 7.34 mV, 0.611%
     - 7.19 mV, 0.599%
   * - global placement
     - 35 um W/21, 8-cut stacks, fingers
     - 525.7 mW
     - 10.00 mV, 0.834%
     - 10.81 mV, 0.901%
   * - global placement
     - 33 um W/30, 8-cut stacks, fingers (chosen)
     - 525.7 mW
     - 8.65 mV, 0.721%
     - 9.36 mV, 0.780%
   * - placement after repair, as the placement stage read it
     - 35 um W/21, full stacks
     - 622.4 mW set
     - 27.04 mV, 2.253%
     - 27.84 mV, 2.320%
   * - placement after repair
     - 35 um W/21, full stacks
     - 622.4 mW
     - 12.01 mV, 1.000%
     - 12.19 mV, 1.016%
   * - placement after repair
     - 33 um W/30, 8-cut stacks, fingers (chosen)
     - 622.4 mW
     - 11.34 mV, 0.945%
     - 10.46 mV, 0.871%

The limit is 19.2 mV (1.6%). The 8-cut stacks cost about 1.3 mV on VDD and 2.2 mV on VSS at W/30; the denser
TopMetal1 gains it back. On the chosen grid the worst VDD point lies at the east end of south channel 2
(x = 2,220.9 um) and the worst VSS point at the west end of the full rows below the keep-out (x = 29.7 um),
whose first VSS strap lies 101 um in.

Current density after the fix
-----------------------------

``scripts/em_check.py`` on the chosen grid with the placement after repair, at 1.25 times 622.4 mW::

    VSS  Metal5     strap ( 2697.990,  2287.790)     2.810 um     5.1650 mA    1.8381 mA/um  limit 2    91.9%  over
    VDD  Metal5     strap ( 2657.735,  2293.410)     2.810 um     4.5750 mA    1.6281 mA/um  limit 2    81.4%  over
    VSS  Metal1     strap (  554.202,  2294.460)     0.440 um     0.3419 mA    0.7770 mA/um  limit 1    77.7%  over
    VDD  Metal1     strap ( 2713.200,    15.120)     0.440 um     0.3334 mA    0.7577 mA/um  limit 1    75.8%  over
    VDD  TopVia1    via   ( 2659.318,  2293.090)     1.8 cuts     1.8163 mA    1.0253 mA/cut limit 1.4    73.2%  over
    EM FAIL: 19 of 1657778 strap and via segments over 70% of the limit at 1.25 times the workload's power

TopMetal1 (14.2%), TopMetal2 (27.1%), TopVia2 (9.4%) and Via1 to Via4 (37.6% at most) are within the limit.

.. list-table:: Current density on the placement after repair, 1.25 times 622.4 mW, worst share of the limit
   :header-rows: 1

   * - grid
     - segments over 70%
     - Metal1 rail
     - Metal5 (SRAM)
     - TopVia1
     - TopMetal1 / TopMetal2
   * - 35 um W/21, full stacks
     - 466
     - 369.9%
     - 111.1%
     - 135.6%
     - 28.1% / 16.0%
   * - 33 um W/30, 8-cut stacks, fingers (chosen)
     - 19
     - 77.7%
     - 91.9%
     - 73.2%
     - 14.2% / 27.1%

The full-width stacks let the rails of the outermost rows carry current from the strap under a tap to their
neighbours; the 8-cut stacks cut that path. Two places remain over the limit:

- The Metal5 straps and TopVia1 array at the supply points of SRAM ``g_slice[12]``, right under the north 5W/6
  taps. PSM puts each SRAM supply pin's whole current on one node (here the Metal4 line at x = 2,680 um), so the
  strap beside it carries the macro's current; the real current spreads over the pin lines. Widening the SRAM
  straps from 2.81 to 4 um would bring the worst to 65%, at the cost of Metal5 tracks over the macros.
- Metal1 rails in the outermost rows under the north W/6 and W/2 VSS taps and the south 5W/6 VDD tap. The stack
  on the strap under a tap is the lowest-drop point of its rail, so the rail carries its cells' current from
  both sides into it. The current file lists these as single short rail segments whose neighbours carry little,
  with the rest of the current in the cells' own pin metal.

``make grid`` (floorplan and grid, 4 threads) took 4 min 1 s to 5 min 8 s in three runs of the chosen grid,
against 7 min 47 s before; the 8-cut stacks leave fewer nodes to solve.

Not checked here: the drop and current of signoff's own ``ir`` check (not run), DRC of the grid (only TopMetal1
and TopMetal2 spacing between the nets, by script: no pair under 1.64 and 2 um), routing through the narrowed
stacks, and the workload's power, which does not exist yet.
