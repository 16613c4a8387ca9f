# Test case for scripts/check_sdc_views.py, written by hand in the form that flow/views.tcl writes; the check passes.
# Clock arrivals after the clock port, midway between early and late (propagated clocks, extracted
# parasitics, the derates of this SDC):
# clk: budgets count from the clock arrival at u_core.count_reg[0]/CLK:
#   slow 3.022 ns (mean 3.023 ns), typ 1.920 ns (mean 1.921 ns), fast 1.294 ns (mean 1.294 ns)
current_design case_block
create_clock -name clk -period 8.3330 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 3.7500 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core.count_reg[0]/CLK}] [get_ports {d_in}]
set_output_delay 3.3000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_core.count_reg[0]/CLK}] [get_ports {q_out}]
