Pin-access trial on the turned SRAMs
====================================

``make pin-trial`` on the placed database of the synthesized netlist. The trial keeps the 4,707 nets that reach an
SRAM signal pin (the clock, 10,471 loads and unbuffered until the tree, stays out) and removes the other 140,328
nets, so the routers see the real placement and the real pins with little other traffic. Global route 5 s;
detailed route (20 rounds at most, 3 threads) 11 min 57 s.

- Every SRAM signal pin is Metal2, 0.26 um square, on the macro's pin edge; turned, the pins stand 0.51 um apart
  on a vertical edge, on no routing track (DRT-0418 for each), under a Metal3 obstruction that covers the macro.
- The detailed router reached all 5,536 connected signal pins with Metal2 (``scripts/pin_access.py``): no pin is
  left without a wire on it.
- The router's markers fell from 8,523 after the first round to 2 after the twentieth: two shorts on Metal3
  between a signal wire and a supply via stack (VDD at (2,290.0, 143.5) um, VSS at (2,168.1, 139.8) um) in south
  channel 2, 19 um and more from the pin edge; none lies within 10 um of a pin edge. An earlier run of the same
  trial on the same placement with 4 threads ended with none.

The turned macros' pins can be reached: the floorplan needs no change for pin access. The congestion of the whole
placement (``runs/pnr_congestion.rst``) is the open risk, not the pins.
