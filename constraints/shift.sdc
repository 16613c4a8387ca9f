# CLOCKS
# The tester shifts both clocks at 25 MHz.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# TEST CONTROLS
# Shift mode holds test mode high, so the reset pin drives the resets past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# scan_en is not held: it is timed as an input with its budget (common.sdc), to the flops' scan
# enables, the clock gates' test enables and the logic before the SRAMs' enables. It is high
# while the chains shift, so every flop takes its scan input, every clock gate is open and no
# SRAM is accessed.

source [file join [file dirname [info script]] common.sdc]
