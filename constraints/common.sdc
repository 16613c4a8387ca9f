# UNCERTAINTY
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.75 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]

# ON-CHIP VARIATION
# 5% on cells and nets; the SRAM needs no more, since it has slow, typical and fast views.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers: '-clock' before the tree,
# a reference pin near the mean after it.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]

# receive PHYs
set rx_inputs [get_ports {rx_data[*] rx_valid[*]}]
set_input_delay {*}$core -max 3.75 $rx_inputs
set_input_delay {*}$core -min 0.0 $rx_inputs

# transmit PHYs
set tx_outputs [get_ports {tx_data[*] tx_valid[*]}]
set_output_delay {*}$core -max 3.3 $tx_outputs
set_output_delay {*}$core -min 0.0 $tx_outputs

# house reference and test controls
set east_inputs [get_ports {ref_word ref_line ref_frame test_mode scan_en}]
set_input_delay {*}$core -max 4.2 $east_inputs
set_input_delay {*}$core -min 0.0 $east_inputs

# scan data
# Chains stay within one clock: chain 15 is on reg_clk and chains 0 to 14 on clk (flow/scan.tcl),
# so each scan port is budgeted against its chain's clock. Budgeted against clk as well, the
# reg_clk chain's input fell under the clk-to-reg_clk crossing bound and missed setup by 0.12 ns.
set scan_inputs [get_ports {scan_in[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set register_scan_inputs [get_ports {scan_in[15]}]
set_input_delay {*}$core -max 4.2 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_input_delay {*}$register_port -max 4.2 $register_scan_inputs
set_input_delay {*}$register_port -min 0.0 $register_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set register_scan_outputs [get_ports {scan_out[15]}]
set_output_delay {*}$core -max 4.2 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_output_delay {*}$register_port -max 4.2 $register_scan_outputs
set_output_delay {*}$register_port -min 0.0 $register_scan_outputs

# register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_port -max 12.5 $reg_inputs
set_input_delay {*}$register_port -min 0.0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_port -max 12.5 $reg_outputs
set_output_delay {*}$register_port -min 0.0 $reg_outputs

# CLOCK CROSSINGS
# clk and reg_clk are asynchronous. Request and acknowledge cross through two-flop
# synchronizers, and address and data are held stable while the request is high, so each
# crossing is bounded to one core period and needs no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Register port to core: the same bound for the asynchronous crossing.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning at a synchronizer.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold between asynchronous clocks has no meaning at a synchronizer.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# ASYNCHRONOUS RESET
# rst_n is asserted asynchronously and released through a reset synchronizer per clock,
# or straight from the pin in test mode, so only its delay is bounded.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]
