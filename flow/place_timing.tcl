# Setup at the slow corner on the placed database, in one mode: ideal clocks, placement
# parasitics. One session a mode, since each mode's SDC holds its own case analysis.
source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
set mode [setting PNR_MODE func]
set placed_db [setting PNR_PLACED $build_dir/place.odb]

read_liberty $cell_libs(slow)
read_liberty $sram_libs(slow)
read_db $placed_db
read_sdc $root_dir/constraints/$mode.sdc
source $rc_script
set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement

set stem $build_dir/reports/place_timing_$mode
set report [open $stem.txt w]
puts $report "mode $mode"
puts $report "wns_ns [sta::worst_slack -max]"
puts $report "tns_ns [sta::total_negative_slack -max]"
close $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > ${stem}_ends.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 -group_path_count 3 > ${stem}_paths.txt
puts [read [open $stem.txt]]
