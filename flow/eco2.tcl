# CLOSING ECO
# The last violations of the routed database, fixed on extracted parasitics after the first ECO
# (flow/eco.tcl): setup and hold, the slew and capacitance limits (the SRAM inputs' 0.5952 ns at
# slow among them), port registers clocked too early against the mean, antenna ratios, and the
# detailed router's markers. Each round extracts the database as sign-off extracts it, repairs what
# the extraction shows, reroutes the nets whose pins changed, and repairs antennas on the new
# routes; the stage ends after the first round that finds nothing to repair, or after
# BACK_ECO2_ROUNDS rounds.
source [file join [file dirname [info script]] back_common.tcl]
set timing_file $back_dir/reports/eco2_timing.txt
set cells_file $back_dir/reports/eco2_cells.txt
set summary_file $back_dir/reports/eco2.txt
file delete $timing_file $cells_file $summary_file
read_flow_views $back_dir/eco.odb 1

set setup_margin [setting BACK_ECO_SETUP_MARGIN 0.05]
set hold_margin [setting BACK_ECO_HOLD_MARGIN 0.05]
set route_iterations [setting BACK_ECO2_ROUTE_ITERATIONS 10]
set antenna_rounds [setting BACK_ECO2_ANTENNA_ROUNDS 3]
# Sign-off allows port registers 0.5 ns from the mean clock arrival at slow (a design with
# macros); the stage delays the clock of any that arrives earlier than this (ns) before the mean.
# The flow's extraction read the earliest port register of the closure pass 0.147 ns later than
# sign-off's (3.064 ns against 2.917 ns, mean 3.441 ns in both), hence the margin.
set port_guard [setting BACK_ECO2_PORT_GUARD 0.35]
set port_delay_cell sg13g2_buf_2
set port_delay_most 6
set sram_input_buffer sg13g2_buf_4
set sram_slew_margin 0.1

proc summary {key value} {
  set stream [open $::summary_file a]
  puts $stream "$key $value"
  close $stream
  puts "eco2: $key $value"
}

# Pins over their slew, capacitance or fanout limit at either corner. OpenSTA counts an antenna
# diode (a cell with no output, sg13g2_antennanp) as a fanout load of 1, the Liberty's
# default_fanout_load; sign-off counts diodes as capacitance and not as fanout, and so does this
# check: a fanout miss stands only where the net drives more loads than the limit without its
# diodes. In release 1.1's first pass two nets were over 8 only with their diodes, and the stage
# ended with its rounds spent (runs/release_1_1_first_pass.rst). The pins set aside are listed
# in the report after the tool's lines.
proc fanout_without_diodes {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} { error "eco2: fanout miss on $pin_name, which is not a pin" }
  set loads 0
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $load] ref_name]]
    if {$master eq "NULL"} { error "eco2: [get_full_name $load] has no master in the database" }
    set has_output 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} { set has_output 1 }
    }
    if {$has_output} { incr loads }
  }
  return $loads
}
proc limit_misses {label} {
  set file $::back_dir/reports/eco2_limits_$label.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set count 0
  set section ""
  set aside {}
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} { set section $kind }
    if {![regexp {\(VIOLATED\)} $line]} continue
    if {$section eq ""} { error "eco2: $file: a miss before any section: $line" }
    if {$section eq "fanout"} {
      if {![regexp {^(\S+)\s+(\d+)\s+(\d+)} $line -> pin limit fanout]} { error "eco2: $file: line not parsed: $line" }
      set loads [fanout_without_diodes $pin]
      if {$loads <= $limit} {
        lappend aside "$pin $fanout $loads"
        continue
      }
    }
    incr count
  }
  set stream [open $file a]
  puts $stream "\n# fanout over the limit only with antenna diodes (pin, fanout, loads without diodes): [llength $aside]"
  foreach entry $aside { puts $stream $entry }
  close $stream
  return $count
}

proc worst_slacks {} {
  set result {}
  foreach corner $::flow_corners {
    set scene [sta::find_scene $corner]
    lappend result [sta::worst_slack_scene $scene max] [sta::worst_slack_scene $scene min]
  }
  return $result
}

# PORT REGISTERS
# Flops that take an input port or drive an output port through logic, on the clock clk.
proc port_register_clock_pins {} {
  set registers {}
  foreach port [get_ports * -filter "direction == input"] {
    if {[get_full_name $port] in {clk reg_clk rst_n}} continue
    lappend registers {*}[get_fanout -from $port -flat -endpoints_only -only_cells]
  }
  foreach port [get_ports * -filter "direction == output"] {
    lappend registers {*}[get_fanin -to $port -flat -startpoints_only -only_cells]
  }
  # Sorted by name, so that the order in which buffers are added (and so their names and places)
  # does not depend on where the timer's objects lie in memory.
  set names {}
  foreach register $registers {
    lappend names [get_full_name $register]
  }
  set pins {}
  foreach name [lsort -unique $names] {
    # Flops only: a clock gate's clock pin is early by design, and a delay there would move its
    # registers.
    set pin [get_pins -quiet $name/CLK]
    if {[llength $pin] == 0 || [llength [get_pins -quiet $name/GCLK]] > 0} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property $clocks name] ne "clk"} continue
    lappend pins $pin
  }
  return $pins
}

# Each port register whose clock arrives more than port_guard before the mean at slow gets a
# chain of buffers at its clock pin, one at a time, until it arrives within the guard.
proc delay_early_port_registers {round} {
  global port_guard port_delay_cell port_delay_most block
  set mean [mean_clock_arrival clk slow]
  set added 0
  set report [open $::back_dir/reports/eco2_port_clocks_$round.txt w]
  puts $report [format "# mean clk arrival at slow %.3f ns, guard %.3f ns" $mean $port_guard]
  foreach pin [port_register_clock_pins] {
    set name [get_full_name $pin]
    set before [get_property $pin arrival_max_rise]
    if {$before >= $mean - $port_guard} continue
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set count 0
    while {[get_property $pin arrival_max_rise] < $mean - $port_guard && $count < $port_delay_most} {
      incr count
      set buffer_name eco2_port_clk_[incr ::port_delay_index]
      insert_buffer -buffer_cell $port_delay_cell -load_pins [list $pin] \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      # The buffer is the driver of the clock pin's new net; the tool may append to its name.
      set buffer ""
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
      }
      if {$buffer eq "" || [[$buffer getMaster] getName] ne $port_delay_cell} {
        error "eco2: no $port_delay_cell drives $name after insert_buffer"
      }
      set_dont_touch [get_cells [$buffer getName]]
      lappend ::port_delay_buffers [$buffer getName]
      foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setSigType CLOCK }
      }
      incr added
    }
    puts $report [format "%s %.3f %.3f %d" $name $before [get_property $pin arrival_max_rise] $count]
  }
  close $report
  return $added
}

# SRAM INPUTS
# A scheduler register drives each SRAM input over about 250 um. repair_design rebuffers a net on
# its estimated wire, which reads less than the extraction, so it left two such pins over the
# macro's 0.5952 ns at slow (runs/closure_eco2.rst). Each SRAM input pin whose extracted slew
# exceeds its limit less the margin gets a buffer beside its driver that drives the pin alone.
proc buffer_slow_sram_inputs {round} {
  global sram_slew_margin sram_input_buffer block
  # The pins of least slew slack at either corner, each with its limit, slew and slack (ns).
  set file $::back_dir/reports/eco2_r${round}_slew_worst.txt
  report_check_types -max_slew -max_count 2000 > $file
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set targets {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> name limit slew slack]} continue
    if {$slack > $limit * $sram_slew_margin} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal]} continue
    dict set targets $name [list $iterm $limit $slew]
  }
  set added 0
  set report [open $::back_dir/reports/eco2_sram_inputs_$round.txt w]
  puts $report "# SRAM input pin, slew and limit (ns, report_check_types), driver"
  dict for {name entry} $targets {
    lassign $entry iterm limit slew
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} {
      error "eco2: no driver on the net of $name"
    }
    set box [$driver getBBox]
    set buffer_name eco2_sram_in_[incr ::sram_input_index]
    insert_buffer -buffer_cell $sram_input_buffer -load_pins [list [get_pins $name]] \
      -location [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    incr added
    puts $report "$name $slew $limit [$driver getName]"
  }
  close $report
  return $added
}

# Placement and pin count of everything, to find the nets that an edit touched.
proc snapshot {} {
  global before pins block
  array unset before
  array unset pins
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set before([$inst getName]) [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
  }
  foreach net [$block getNets] {
    set pins([$net getName]) [llength [$net getITerms]]
  }
}

# Cells that repair left alone are locked for the legalization and get their own status back.
proc legalize_edits {} {
  global before block legal_reach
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
}

# Nets with a new, moved or resized cell on them, or a changed pin count; their wires are removed.
proc touched_nets {} {
  global before pins block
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
  return [dict size $touched]
}

# Violations left by the last detailed route, from its report.
proc route_violations {file} {
  if {![file exists $file]} { return 0 }
  set stream [open $file]
  set count [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $count
}

# Sign-off's limits: Liberty's, with the design's 2.0 ns under Liberty's 2.5 ns at slow, as in
# flow/eco.tcl, in place of the 1.0 ns to which the earlier stages repair.
set_max_transition [setting BACK_ECO_MAX_TRANSITION 2.0] [current_design]
set incremental_args [expr {[setting BACK_GRT_ALLOW_CONGESTION 1] ? "-allow_congestion" : ""}]
set ::port_delay_index 0
set ::sram_input_index 0
set ::port_delay_buffers {}
set db_file $back_dir/eco.odb
# Round 1 edits; a later round judges the last edits and edits again while rounds remain.
# Two rounds: the first edits, the second judges its result. On release 1.4's database OpenROAD
# stopped with signal 11 in the second round's incremental global route, in the same session,
# after that round had removed the wires of 39 nets. The second round's extraction of the first
# round's edits showed no pin over a limit, no antenna net and no route violation.
set rounds [setting BACK_ECO2_ROUNDS 2]
set drc_file $back_dir/reports/eco2_drc.rpt
file delete $drc_file
set route_args [list -output_drc $drc_file -droute_end_iter $route_iterations -verbose 1]
for {set round 1} {$round <= $rounds} {incr round} {
  # PARASITICS of the database as it stands, extracted in a session of its own.
  set start [clock seconds]
  foreach corner $flow_corners spef [extract_in_own_session $db_file $back_dir/eco2_r$round $flow_corners] {
    read_spef -corner $corner $spef
  }
  summary round${round}_time_extract_s [expr {[clock seconds] - $start}]
  timing_summary $timing_file round${round}_extracted
  report_cell_counts $cells_file round${round}_extracted
  report_checks -path_delay max -group_path_count 5 -format end > $back_dir/reports/eco2_r${round}_setup_ends.txt
  report_checks -path_delay min -group_path_count 5 -format end > $back_dir/reports/eco2_r${round}_hold_ends.txt
  report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $back_dir/reports/eco2_r${round}_setup_path.txt
  set misses [limit_misses r${round}_before]
  set antennas [check_antennas]
  set markers [route_violations $drc_file]
  lassign [worst_slacks] setup_slow hold_slow setup_fast hold_fast
  summary round${round}_limit_misses $misses
  summary round${round}_antenna_nets $antennas
  summary round${round}_route_violations $markers
  set early 0
  set mean [mean_clock_arrival clk slow]
  foreach pin [port_register_clock_pins] {
    if {[get_property $pin arrival_max_rise] < $mean - $port_guard} { incr early }
  }
  summary round${round}_early_port_registers $early
  summary round${round}_mean_clk_slow_ns [format %.3f $mean]
  set timing_met [expr {min($setup_slow, $setup_fast) >= 0.0 && min($hold_slow, $hold_fast) >= 0.0}]
  if {$timing_met && $misses == 0 && $antennas == 0 && $markers == 0 && $early == 0} {
    summary round${round}_result clean
    break
  }
  if {$round == $rounds} {
    summary round${round}_result "left as extracted: rounds spent"
    break
  }

  # EDITS on the extracted parasitics; nets that an edit leaves alone keep them.
  if {![grt::have_routes]} {
    error "eco2: the guides of the database give the global router no routes"
  }
  snapshot
  global_route -start_incremental {*}$incremental_args
  set start [clock seconds]
  summary round${round}_port_clock_buffers [delay_early_port_registers $round]
  summary round${round}_sram_input_buffers [buffer_slow_sram_inputs $round]
  # A 10% margin on the limits keeps a rerouted net within them.
  repair_design -slew_margin 10 -cap_margin 10
  report_cell_counts $cells_file round${round}_repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  report_cell_counts $cells_file round${round}_repair_setup
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  report_cell_counts $cells_file round${round}_repair_hold
  # a diode beside each SRAM input whose net the edits changed (flow/sram_diodes.tcl)
  summary round${round}_sram_diodes [protect_sram_inputs eco2_r$round $back_dir/reports/eco2_r${round}_sram_diodes.txt]
  global_connect
  timing_summary $timing_file round${round}_repaired_estimate
  summary round${round}_time_repair_s [expr {[clock seconds] - $start}]
  set start [clock seconds]
  legalize_edits
  set touched [touched_nets]
  summary round${round}_nets_rerouted $touched
  global_route -end_incremental {*}$incremental_args -congestion_report_file $back_dir/reports/eco2_r${round}_congestion.rpt

  # ROUTE THE CHANGES, then antennas on the detailed routes, each round with another detailed route.
  detailed_route {*}$route_args
  summary round${round}_route_violations_after [route_violations $drc_file]
  set antenna_round 0
  while {$antenna_round < $antenna_rounds && [check_antennas] > 0} {
    incr antenna_round
    repair_antennas $antenna_cell -iterations 3 -ratio_margin 20
    detailed_route {*}$route_args
    summary round${round}_antenna${antenna_round}_route_violations [route_violations $drc_file]
  }
  summary round${round}_antenna_rounds $antenna_round
  summary round${round}_time_route_s [expr {[clock seconds] - $start}]
  foreach name $::port_delay_buffers {
    unset_dont_touch [get_cells $name]
  }
  set db_file $back_dir/eco2_r$round.odb
  write_db $db_file
}

check_antennas -report_file $back_dir/reports/eco2_antennas.txt
limit_misses final
report_checks -path_delay max -group_path_count 5 -format end > $back_dir/reports/eco2_setup_ends.txt
report_checks -path_delay min -group_path_count 5 -format end > $back_dir/reports/eco2_hold_ends.txt
summary port_clock_buffers [llength $::port_delay_buffers]
# The stage's database is the last one that was extracted and judged.
file copy -force $db_file $back_dir/eco2.odb
