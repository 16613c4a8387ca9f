source [file join [file dirname [info script]] back_common.tcl]
set timing_file $back_dir/reports/eco_timing.txt
set cells_file $back_dir/reports/eco_cells.txt
file delete $timing_file $cells_file
read_flow_views $back_dir/route.odb 1

# PARASITICS
# Extracted as sign-off extracts them, one file for each corner, read after the constraints.
foreach corner $flow_corners spef [extract_in_own_session $back_dir/route.odb $back_dir/eco $flow_corners] {
  read_spef -corner $corner $spef
}
timing_summary $timing_file extracted
report_cell_counts $cells_file routed
report_checks -path_delay max -group_path_count 5 -format end > $back_dir/reports/eco_before_setup_ends.txt
report_checks -path_delay min -group_path_count 5 -format end > $back_dir/reports/eco_before_hold_ends.txt

# SNAPSHOT
# Placement and pin count of everything before the edits, to find the nets to reroute.
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set before([$inst getName]) [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
}
foreach net [$block getNets] {
  set pins([$net getName]) [llength [$net getITerms]]
}

# EDITS
# Timing repair on the extracted parasitics, then legalization of the new and resized cells only.
set setup_margin [setting BACK_ECO_SETUP_MARGIN 0.05]
set hold_margin [setting BACK_ECO_HOLD_MARGIN 0.05]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])] && [lindex $before([$inst getName]) 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $legal_reach
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# NETS TO REROUTE
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {![info exists pins($name)] || $pins($name) != [llength [$net getITerms]]} { dict set touched $name $net }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to reroute"
global_route -end_incremental -congestion_report_file $back_dir/reports/eco_congestion.rpt

# ROUTE THE CHANGES
set start [clock seconds]
if {[dict size $touched] > 0} {
  # Rounds bounded as in flow/route.tcl: the routed database may still hold violations.
  set route_args [list -output_drc $back_dir/reports/eco_drc.rpt -droute_end_iter [setting BACK_ECO_ROUTE_ITERATIONS 3] \
    -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] > 0 && $rounds < [setting BACK_ANTENNA_ROUNDS 1]} {
    repair_antennas $antenna_cell -iterations 3 -ratio_margin 20
    detailed_route {*}$route_args
    incr rounds
  }
}
check_antennas -report_file $back_dir/reports/eco_antennas.txt
set time_route [expr {[clock seconds] - $start}]

write_db $back_dir/eco.odb

# TIMING AFTER
# Extracted again from the routed edits, after the database is written.
foreach corner $flow_corners spef [extract_corner_spefs $back_dir/eco_after $flow_corners] {
  read_spef -corner $corner $spef
}
timing_summary $timing_file repaired
report_cell_counts $cells_file repaired
report_checks -path_delay max -group_path_count 5 -format end > $back_dir/reports/eco_setup_ends.txt
report_checks -path_delay min -group_path_count 5 -format end > $back_dir/reports/eco_hold_ends.txt
set report [open $back_dir/reports/eco.txt w]
puts $report "nets_rerouted [dict size $touched]"
puts $report "time_route_s $time_route"
close $report
