# CLOCKS
create_clock -name clk -period 8.333 [get_ports clk]

# TEST CONTROLS
# The flops take their functional data in this mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
