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

# SCAN ENABLE ON BOTH CLOCKS
# scan_en reaches the flops and clock gates of both clocks. Its budget counts from the clock of the
# register that takes it, as scan_in[15]'s does: reg_clk's for the register port's, clk's for the rest.
set_input_delay {*}$register_port -max 4.2 -add_delay [get_ports scan_en]
set_input_delay {*}$register_port -min 0.0 -add_delay [get_ports scan_en]
# scan_en counted from clk, across to reg_clk's registers: bounded to one shift period, since the
# budget against reg_clk above times those registers.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
# scan_en counted from reg_clk, across to clk's registers: bounded to one shift period, since the
# budget against clk in common.sdc times those registers.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
