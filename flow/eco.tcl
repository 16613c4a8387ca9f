source [file join [file dirname [info script]] back_common.tcl]
set timing_file $back_dir/reports/eco_timing.txt
set cells_file $back_dir/reports/eco_cells.txt
file delete $timing_file $cells_file
read_flow_views $back_dir/route.odb 1

# PARASITICS
# Extracted as sign-off extracts them, one file for each corner, read after the constraints.
set start [clock seconds]
foreach corner $flow_corners spef [extract_in_own_session $back_dir/route.odb $back_dir/eco $flow_corners] {
  read_spef -corner $corner $spef
}
set time_extract [expr {[clock seconds] - $start}]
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
# On a routed database repair_timing rebuffers a net along its global route, and the global
# router holds none after read_db (RSZ-0074). It loads the guides of route.odb as its routes only
# when asked whether it has any. Nets that repair leaves alone keep their extracted parasitics.
set start [clock seconds]
if {![grt::have_routes]} {
  error "eco: the guides of route.odb give the global router no routes"
}
set time_guides [expr {[clock seconds] - $start}]

# WIRE MODEL FOR EDITED NETS
# Repair estimates each net it edits from the net's global route. With the platform's layer
# capacitances, nets over 300 um on this layout read 0.7 times their extracted capacitance
# (Metal5 at half). So each corner's signal-layer capacitances are first fitted, by least
# squares, to the extracted wire capacitance of the nets whose global route exceeds 100 um.
set start [clock seconds]
set tech [ord::get_db_tech]
set levels {}
foreach name $signal_layers { lappend levels [[$tech findLayer $name] getRoutingLevel] }
set fit_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= [lindex $levels 0] && $level <= [lindex $levels 1]} { lappend fit_layers $layer }
}
set size [llength $fit_layers]
foreach corner $flow_corners {
  for {set i 0} {$i < $size} {incr i} {
    for {set j 0} {$j <= $size} {incr j} { set normal($corner,$i,$j) 0.0 }
  }
}
set fit_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set lengths [grt::route_layer_lengths $net]
  set meters {}
  foreach layer $fit_layers { lappend meters [expr {[lindex $lengths [$layer getNumber]] * 1e-6 / $dbu}] }
  if {[tcl::mathop::+ {*}$meters] < 100e-6} continue
  incr fit_nets
  set sta_net [sta::find_net [$net getName]]
  foreach corner $flow_corners {
    set farads [$sta_net wire_capacitance [sta::find_scene $corner] max]
    for {set i 0} {$i < $size} {incr i} {
      for {set j 0} {$j < $size} {incr j} {
        set normal($corner,$i,$j) [expr {$normal($corner,$i,$j) + [lindex $meters $i] * [lindex $meters $j]}]
      }
      set normal($corner,$i,$size) [expr {$normal($corner,$i,$size) + [lindex $meters $i] * $farads}]
    }
  }
}
set fitted {}
foreach corner $flow_corners {
  set scene [sta::find_scene $corner]
  for {set k 0} {$k < $size} {incr k} {
    set pivot $normal($corner,$k,$k)
    for {set j $k} {$j <= $size} {incr j} { set normal($corner,$k,$j) [expr {$normal($corner,$k,$j) / $pivot}] }
    for {set i 0} {$i < $size} {incr i} {
      if {$i == $k} continue
      set factor $normal($corner,$i,$k)
      for {set j $k} {$j <= $size} {incr j} {
        set normal($corner,$i,$j) [expr {$normal($corner,$i,$j) - $factor * $normal($corner,$k,$j)}]
      }
    }
  }
  for {set i 0} {$i < $size} {incr i} {
    set layer [lindex $fit_layers $i]
    set farads_per_meter $normal($corner,$i,$size)
    if {!($farads_per_meter > 0.0)} {
      error "eco: fitted capacitance of [$layer getName] at $corner is $farads_per_meter F/m"
    }
    append fitted [format "capacitance_ff_per_um %s %s %.4f platform %.4f\n" $corner [$layer getName] \
      [expr {$farads_per_meter * 1e9}] [expr {[est::layer_capacitance $layer $scene] * 1e9}]]
    est::set_layer_rc_cmd $layer $scene [est::layer_resistance $layer $scene] $farads_per_meter
  }
}
puts -nonewline "eco: $fit_nets nets fitted\n$fitted"
set time_fit [expr {[clock seconds] - $start}]

# The overflow kept at global route stays allowed here, or each incremental update stops on it.
set incremental_args [expr {[setting BACK_GRT_ALLOW_CONGESTION 1] ? "-allow_congestion" : ""}]
global_route -start_incremental {*}$incremental_args

# BRANCH BALANCE ON THE EXTRACTED PARASITICS
# The clock tree stage balances the branches' mean register arrival on placement parasitics.
# Routed and extracted, some branches then come later than the rest: in release 1.3 branch corner
# by about 0.3 ns and north_2 and north_3 by about 0.2 ns at slow (route.odb with its extraction),
# and the finish delayed 1,334 early leaf cells to meet the spread. Here each branch's chain of
# delay buffers ahead of its driver changes by whole buffers, so that its mean comes within half
# a buffer of the target: the least mean that every branch reaches with its own chain shortened.
# A buffer leaves only from the driver's end of the chain, and only while it drives the driver
# alone (an SRAM clock tap may hang on it); the chain's first buffer stays, so that no trunk net
# changes. A buffer added goes ahead of the driver, as the clock tree stage adds them.
source [file join [file dirname [info script]] clock_structure.tcl]
proc delay_chain {driver} {
  set name [string range [$driver getName] [string length clock_branch_] end]
  set chain {}
  set input [$driver findITerm A]
  while {1} {
    set feed [$input getNet]
    set upstream ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} { set upstream [$iterm getInst] }
    }
    if {$upstream eq "" || ![string match "clock_delay_${name}_*" [$upstream getName]]} break
    lappend chain [list $upstream [llength [$feed getITerms]]]
    set input [$upstream findITerm A]
  }
  return $chain
}
# Returns the nets whose pins changed; the report goes to report_file.
proc balance_routed_branches {report_file} {
  global block dbu
  set branch_report [open $report_file w]
  puts $branch_report "branch\tregisters\tmean_ns\tdelay_buffers\tremovable\ttarget_ns\tchange"
  set branch_list {}
  foreach inst [$block getInsts] {
    if {[string match clock_branch_* [$inst getName]]} { lappend branch_list $inst }
  }
  if {[llength $branch_list] == 0} { error "eco: no clock_branch_* driver" }
  set rises {}
  foreach inst [$block getInsts] {
    if {![string match clock_delay_* [$inst getName]]} continue
    set name [$inst getName]
    lappend rises [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  }
  if {[llength $rises] == 0} { error "eco: no clock_delay_* buffer" }
  # the median: a chain's first buffer also drives the wire from the trunk
  set per_buffer [lindex [lsort -real $rises] [expr {[llength $rises] / 2}]]
  set target 0.0
  foreach driver $branch_list {
    set name [$driver getName]
    set pins($name) [branch_register_pins [[$driver findITerm X] getNet]]
    set mean($name) [mean_arrival $pins($name)]
    set chain($name) [delay_chain $driver]
    # removable: from the driver's end, while the buffer's output net holds only it and the next cell
    set removable($name) 0
    set k 0
    foreach item $chain($name) {
      if {$k == [llength $chain($name)] - 1} break
      lassign $item buffer pins_on_output
      if {$pins_on_output != 2} break
      incr removable($name)
      incr k
    }
    set target [expr {max($target, $mean($name) - $removable($name) * $per_buffer)}]
  }
  set rebalanced_nets {}
  foreach driver $branch_list {
    set name [$driver getName]
    set change [expr {int(floor(($target - $mean($name)) / $per_buffer + 0.5))}]
    if {$change < -$removable($name)} { set change [expr {-$removable($name)}] }
    puts $branch_report [format "%s\t%d\t%.3f\t%d\t%d\t%.3f\t%+d" [string range $name 13 end] [llength $pins($name)] \
      $mean($name) [llength $chain($name)] $removable($name) $target $change]
    # The resizer's own commands keep its parasitics in step with the edits.
    set input [$driver findITerm A]
    for {set i 0} {$i < -$change} {incr i} {
      set buffer_name [[lindex $chain($name) $i 0] getName]
      remove_buffers $buffer_name
      if {[$block findInst $buffer_name] ne "NULL"} { error "eco: $buffer_name was not removed" }
      lappend rebalanced_nets [[$input getNet] getName]
    }
    set short [string range $name 13 end]
    for {set i 0} {$i < $change} {incr i} {
      set index 0
      while {[$block findInst clock_delay_${short}_$index] ne "NULL"} { incr index }
      set box [$driver getBBox]
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [[$input getNet] getName]] \
        -load_pins [get_pins [$driver getName]/A] -location [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]] \
        -buffer_name clock_delay_${short}_$index -net_name clock_delay_${short}_${index}_net
      # insert_buffer may add a suffix to the name given: the new buffer is the driver's feed.
      set delay ""
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set delay [$iterm getInst] }
      }
      if {$delay eq "" || [[$delay getMaster] getName] ne "sg13g2_buf_2"} {
        error "eco: no delay buffer inserted ahead of $name"
      }
      if {[$delay getName] ne "clock_delay_${short}_$index" && ![$delay rename clock_delay_${short}_$index]} {
        error "eco: [$delay getName] cannot take the name clock_delay_${short}_$index"
      }
      puts "eco: [$delay getName] ahead of $name"
      lappend rebalanced_nets [[[$delay findITerm A] getNet] getName] [[$input getNet] getName]
    }
  }
  puts $branch_report "per_buffer_ns\t[format %.3f $per_buffer]"
  close $branch_report
  return $rebalanced_nets
}
set rebalanced_nets [balance_routed_branches $back_dir/reports/eco_branches.tsv]
set stream [open $back_dir/reports/eco_branches.tsv]
puts [read $stream]
close $stream

# Slew and capacitance first, to sign-off's limits: Liberty's 300 fF, and a transition under
# Liberty's 2.5 ns at the slow corner. The flow's 1.0 ns limit, which the earlier stages repair
# to, would rebuffer every net that extraction reads slower than its estimate.
set start [clock seconds]
set_max_transition [setting BACK_ECO_MAX_TRANSITION 2.0] [current_design]
repair_design -cap_margin 10
set time_design [expr {[clock seconds] - $start}]
timing_summary $timing_file repair_design
report_cell_counts $cells_file repair_design

set start [clock seconds]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set time_setup [expr {[clock seconds] - $start}]
timing_summary $timing_file repair_setup
report_cell_counts $cells_file repair_setup
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set time_hold [expr {[clock seconds] - $start}]
timing_summary $timing_file repair_hold
report_cell_counts $cells_file repair_hold
# a diode beside each SRAM input whose net the repair changed (flow/sram_diodes.tcl)
protect_sram_inputs eco $back_dir/reports/eco_sram_diodes.txt
global_connect

# Cells that repair left alone are locked for the legalization and get their own status back
# after it: the macros stay FIRM.
set start [clock seconds]
set locked {}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])] && [lindex $before([$inst getName]) 0] eq [[$inst getMaster] getName]} {
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $legal_reach
foreach {inst status} $locked {
  $inst setPlacementStatus $status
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
# The nets of the branch balance keep their pin count.
foreach name $rebalanced_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to reroute"
global_route -end_incremental {*}$incremental_args -congestion_report_file $back_dir/reports/eco_congestion.rpt
set time_legalize [expr {[clock seconds] - $start}]

# ROUTE THE CHANGES
set start [clock seconds]
set rounds 0
if {[dict size $touched] > 0} {
  # Rounds bounded as in flow/route.tcl: the routed database may still hold violations.
  set route_args [list -output_drc $back_dir/reports/eco_drc.rpt -droute_end_iter [setting BACK_ECO_ROUTE_ITERATIONS 3] \
    -verbose 1]
  detailed_route {*}$route_args
  # Antennas are repaired at global route, and detailed routing changes the routes: 170 nets
  # were over the ratio after it (runs/back_frozen.rst). One round here repairs them on the
  # detailed routes, at the cost of another detailed route.
  while {$rounds < [setting BACK_ECO_ANTENNA_ROUNDS 1] && [check_antennas] > 0} {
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
set start [clock seconds]
foreach corner $flow_corners spef [extract_corner_spefs $back_dir/eco_after $flow_corners] {
  read_spef -corner $corner $spef
}
set time_extract_after [expr {[clock seconds] - $start}]
timing_summary $timing_file repaired
report_cell_counts $cells_file repaired
report_checks -path_delay max -group_path_count 5 -format end > $back_dir/reports/eco_setup_ends.txt
report_checks -path_delay min -group_path_count 5 -format end > $back_dir/reports/eco_hold_ends.txt
set report [open $back_dir/reports/eco.txt w]
puts $report "nets_rerouted [dict size $touched]"
puts $report "time_extract_s $time_extract"
puts $report "time_guides_s $time_guides"
puts $report "time_fit_s $time_fit"
puts $report "fit_nets $fit_nets"
puts -nonewline $report $fitted
puts $report "time_repair_design_s $time_design"
puts $report "time_repair_setup_s $time_setup"
puts $report "time_repair_hold_s $time_hold"
puts $report "time_legalize_s $time_legalize"
puts $report "time_route_s $time_route"
puts $report "antenna_rounds $rounds"
puts $report "time_extract_after_s $time_extract_after"
close $report
