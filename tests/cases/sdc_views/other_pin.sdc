# Test case for scripts/check_sdc_views.py, written by hand: a port delay whose reference pin is not the one
# that the header states, and no fast figure; the check fails.
# clk: budgets count from the clock arrival at u_core.count_reg[0]/CLK:
#   slow 3.022 ns (mean 3.023 ns), typ 1.920 ns (mean 1.921 ns)
create_clock -name clk -period 8.3330 [get_ports {clk}]
set_input_delay 3.7500 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core.count_reg[1]/CLK}] [get_ports {d_in}]
