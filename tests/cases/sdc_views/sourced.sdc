# Test case for scripts/check_sdc_views.py, written by hand: the mode's SDC as committed, which sources a file
# outside the repository and states no clock arrival; the check fails.
create_clock -name clk -period 8.333 [get_ports clk]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3.75 [get_ports d_in]
