source [file join [file dirname [info script]] back_common.tcl]
set stage [setting BACK_ROUTE_STAGE global]
read_flow_views $back_dir/[expr {$stage eq "global" ? "cts.odb" : "grt.odb"}] 1

if {$stage eq "global"} {
  set timing_file $back_dir/reports/grt_timing.txt
  set cells_file $back_dir/reports/grt_cells.txt
  file delete $timing_file $cells_file
  report_cell_counts $cells_file cts

  # GLOBAL ROUTE
  set start [clock seconds]
  pin_access
  # Ten rip-up rounds: with 20 the overflow grew again and spread over the keep-out
  # (runs/grt_default_vias.rst). The overflow that remains is kept and stands on the pending
  # list; BACK_GRT_ALLOW_CONGESTION=0 stops the stage on it instead.
  set congestion_args [list -congestion_iterations [setting BACK_GRT_ITERATIONS 10]]
  set incremental_args {}
  if {[setting BACK_GRT_ALLOW_CONGESTION 1]} {
    lappend congestion_args -allow_congestion
    lappend incremental_args -allow_congestion
  }
  global_route -congestion_report_file $back_dir/reports/congestion.rpt {*}$congestion_args -verbose
  set time_global [expr {[clock seconds] - $start}]
  estimate_parasitics -global_routing
  timing_summary $timing_file global_route

  # REPAIR ON ROUTED PARASITICS
  set start [clock seconds]
  repair_design
  report_cell_counts $cells_file repair_design
  global_route -start_incremental
  detailed_placement -max_displacement $legal_reach
  global_route -end_incremental {*}$incremental_args \
    -congestion_report_file $back_dir/reports/congestion_repair_design.rpt
  estimate_parasitics -global_routing
  timing_summary $timing_file repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  report_cell_counts $cells_file repair_setup
  timing_summary $timing_file repair_setup
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  report_cell_counts $cells_file repair_hold
  timing_summary $timing_file repair_hold
  global_route -start_incremental
  # a diode beside each SRAM input that a logic cell drives (flow/sram_diodes.tcl)
  protect_sram_inputs grt $back_dir/reports/grt_sram_diodes.txt
  global_connect
  detailed_placement -max_displacement $legal_reach
  global_route -end_incremental {*}$incremental_args \
    -congestion_report_file $back_dir/reports/congestion_repair_timing.rpt
  set time_repair [expr {[clock seconds] - $start}]
  estimate_parasitics -global_routing
  timing_summary $timing_file repaired

  # ANTENNAS
  repair_antennas $antenna_cell -iterations 5 -ratio_margin 20 {*}$incremental_args
  check_placement -verbose
  check_antennas -report_file $back_dir/reports/grt_antennas.txt
  estimate_parasitics -global_routing
  timing_summary $timing_file antennas
  report_cell_counts $cells_file antennas

  report_checks -path_delay max -group_path_count 5 -format end > $back_dir/reports/grt_setup_ends.txt
  report_checks -path_delay min -group_path_count 5 -format end > $back_dir/reports/grt_hold_ends.txt
  report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $back_dir/reports/grt_setup_path.txt
  report_checks -path_delay min -fields {slew cap fanout} -digits 3 > $back_dir/reports/grt_hold_path.txt
  report_design_area
  set report [open $back_dir/reports/grt.txt w]
  puts $report "time_global_s $time_global"
  puts $report "time_repair_s $time_repair"
  close $report
  write_guides $back_dir/route.guide
  write_db $back_dir/grt.odb
} else {
  # DETAILED ROUTE
  # At most 8 rounds, which bounds the run time on a global route that still has overflow.
  set start [clock seconds]
  set route_args [list -output_drc $back_dir/reports/route_drc.rpt -output_maze $back_dir/reports/maze.log \
    -droute_end_iter [setting BACK_ROUTE_ITERATIONS 8] -verbose 1]
  detailed_route {*}$route_args

  # Antennas are repaired at global route. An antenna round here reroutes only the nets that
  # got diodes, but repeats the router's first passes over the whole block: on build/back_r8 it
  # took the violations from 5,753 to 10,824 (runs/back_routed.rst). None by default.
  set rounds 0
  while {[check_antennas] > 0 && $rounds < [setting BACK_ANTENNA_ROUNDS 0]} {
    repair_antennas $antenna_cell -iterations 3 -ratio_margin 20
    detailed_route {*}$route_args
    incr rounds
  }
  check_antennas -report_file $back_dir/reports/route_antennas.txt
  set time_detail [expr {[clock seconds] - $start}]

  report_design_area
  file delete $back_dir/reports/route_cells.txt
  report_cell_counts $back_dir/reports/route_cells.txt routed
  set report [open $back_dir/reports/route.txt w]
  puts $report "time_detail_s $time_detail"
  puts $report "antenna_rounds $rounds"
  close $report
  write_db $back_dir/route.odb
}
