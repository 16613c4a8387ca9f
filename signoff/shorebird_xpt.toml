include = "signoff/shorebird_xpt.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/shorebird_xpt.v"
odb = "build/final/shorebird_xpt.odb"
gds = "build/final/shorebird_xpt.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
# The kit's read and write behaviour, and a plusarg that shorts two bits of one word for the BIST fault run.
model = ["tb/sram_model.sv"]

[decks]
# The kit's extra rules are left out, as a release of a design of over 10,000 cells leaves them
# out. With them the check took 5,603 s on the first routed GDS (runs/signoff_first.rst).
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg.req_level_reg", "u_reg.ack_level_reg"]
reason = "the register port's request and acknowledge levels, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg.we_pin_reg", "u_reg.addr_pin[*]_reg", "u_reg.wdata_pin[*]_reg"]
reason = "access type, address and write data, held on reg_clk while the request level is high and taken on clk only when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_reg.rdata_hold[*]_reg"]
reason = "read data, held on clk from its capture until the acknowledge falls and taken on reg_clk through a clock gate opened by the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronizers, so the pin drives every reset directly; rst_n stays high while the chains shift (doc/integration.rst, Modes), and the reset's delay is bounded by its maximum delay"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pin, asserted at once and released through one reset synchronizer per clock; test mode bypasses them only in shift"

[[allow]]
what = "unread_input"
names = ["reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port carries 32 data bits and no writable register is wider than 11 bits"

# Release 1.1's clock network power: at most 68 mW at typical on the workload, 15% under release 1.0's
# 80.4 mW (runs/release_1_0_clock_power.rst).
[[goal]]
figure = "clock_power_mw"
max = 68

[power]
# Activity of the bench's workload run, in its steady state (the frame over which it measures
# throughput), in functional mode at the typical corner.
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
mode = "func"
corner = "typ_1p20V_25C"
# Each rail enters only at its five TopMetal2 taps: one point at the centre of each.
# Written by scripts/power_sources.py from a die of 3506.40 by 2506.14 um.
sources.VDD = [
  ["TopMetal2", 564.400, 2496.140],
  ["TopMetal2", 1733.200, 2496.140],
  ["TopMetal2", 2902.000, 2496.140],
  ["TopMetal2", 564.400, 10.000],
  ["TopMetal2", 2902.000, 10.000],
]
sources.VSS = [
  ["TopMetal2", 604.400, 2496.140],
  ["TopMetal2", 1773.200, 2496.140],
  ["TopMetal2", 2942.000, 2496.140],
  ["TopMetal2", 604.400, 10.000],
  ["TopMetal2", 2942.000, 10.000],
]

# Committed hand-off views (make views-commit copies them from build/views into views/).
[[rebuilt]]
committed = "views/shorebird_xpt.lef"
built = "build/views/shorebird_xpt.lef"

[[rebuilt]]
committed = "views/shorebird_xpt_slow.lib"
built = "build/views/shorebird_xpt_slow.lib"

[[rebuilt]]
committed = "views/shorebird_xpt_typ.lib"
built = "build/views/shorebird_xpt_typ.lib"

[[rebuilt]]
committed = "views/shorebird_xpt_fast.lib"
built = "build/views/shorebird_xpt_fast.lib"

[[rebuilt]]
committed = "views/shorebird_xpt_func.sdc"
built = "build/views/shorebird_xpt_func.sdc"

[[rebuilt]]
committed = "views/shorebird_xpt_shift.sdc"
built = "build/views/shorebird_xpt_shift.sdc"

[[rebuilt]]
committed = "views/shorebird_xpt_bist.sdc"
built = "build/views/shorebird_xpt_bist.sdc"
