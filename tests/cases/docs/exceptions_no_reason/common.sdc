# The hold false path below has no reason, which exceptions_table.py must refuse.
# ASYNCHRONOUS RESET
# The reset pin's delay is bounded, since it is asserted asynchronously.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
# HOLD
set_false_path -hold -from [get_ports rst_n]
