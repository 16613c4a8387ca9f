source [file join [file dirname [info script]] back_common.tcl]
set final_dir [setting BACK_FINAL_DIR $root_dir/build/final]
file mkdir $final_dir

# LAST FIXES, JUDGED AS SIGN-OFF JUDGES
# Sign-off times one corner a session, with each corner's own reference register for the port
# budgets (the register nearest the mean arrival), and holds the clock pins' transition to 0.150 ns
# at typical. The closing ECO judges slow and fast in one session, on the flow's constraints. On
# the first closing ECO of the leaf-cell clock structure sign-off found two misses that the flow did
# not see (build/out/signoff_record of runs/release_1_1_first_pass.rst): two clock pins at 0.164 ns at typical,
# on a gate copy whose two registers lie 140 um apart (33 fF of routed wire against 23 fF on the
# placement's estimate), and output hold at reg_ack, -0.021 ns at fast, against the reference
# register of reg_clk, which lies behind the register port's clock gate. Each corner's judge runs
# this script in a session of its own (FINISH_JUDGE) on the closing ECO's database and its own
# extraction, and writes what it finds; this session then edits, places and routes the fixes.
set clock_slew_guard [setting BACK_FINISH_CLOCK_SLEW 0.140]
set output_hold_guard [setting BACK_FINISH_OUTPUT_HOLD 0.02]
# EARLY LEAF CELLS AFTER ROUTING
# The clock tree stage delays leaf cells that come early on placement parasitics. After routing the
# second pass of release 1.1 spread clk 0.522 ns at slow (make clock-final): one leaf buffer of
# branch south_0 drove 8 registers at 2.950 ns, 0.30 ns before the mean of 3.250 ns, and the next
# registers came at 3.003 ns. At slow, a leaf cell whose registers arrive more than
# BACK_FINISH_CLOCK_SPREAD before the latest clk register gets an sg13g2_buf_2 ahead of its clock
# input, in place of its input on the same net, so no net gains a load. It is delayed only where the
# paths that its registers launch keep BACK_FINISH_LEAF_SETUP of setup slack at slow and the paths
# that they capture keep BACK_FINISH_LEAF_HOLD of hold slack at fast, since the buffer moves both.
set leaf_spread_guard [setting BACK_FINISH_CLOCK_SPREAD 0.47]
set leaf_setup_guard [setting BACK_FINISH_LEAF_SETUP 0.15]
set leaf_hold_guard [setting BACK_FINISH_LEAF_HOLD 0.08]
# LIMITS
# Sign-off takes the slow corner's wire capacitance 1.12 times the kit's nominal extraction, which
# this stage reads: on release 1.6's first finish sign-off found slice 10's A_BIST_DIN[9] at
# 0.6285 ns against the macro's 0.5952 ns, which the judge at slow had read under the limit, and
# fanout28560/X on the scan enable's tree at 304.7 fF against 300 fF in mode shift, which the
# functional constraints hold constant. A pin within this fraction of its limit is repaired.
set limit_margin [setting BACK_FINISH_LIMIT_MARGIN 0.12]
# The clk registers, each with the database name of the leaf cell that drives its clock pin.
proc clk_register_leaves {} {
  set result {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property $clocks name] ne "clk"} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set leaf ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set leaf [[$iterm getInst] getName] } }
    if {$leaf eq ""} { error "finish: [get_full_name $pin] has no clock driver" }
    lappend result [list $pin $cell $leaf]
  }
  if {[llength $result] == 0} { error "finish: no clk register found" }
  return $result
}
proc numeric_min {values} {
  set best ""
  foreach value $values {
    if {![string is double -strict $value] || abs($value) > 1e6} continue
    if {$best eq "" || $value < $best} { set best $value }
  }
  return $best
}
if {[setting FINISH_JUDGE ""] ne ""} {
  set corner $::env(FINISH_JUDGE)
  read_liberty $cell_libs($corner)
  read_liberty $sram_libs($corner)
  read_db $back_dir/eco2.odb
  # In sign-off's order: the parasitics first, so that the constraints take as reference the
  # register nearest the mean of the extracted arrivals, then propagated clocks.
  read_spef $::env(FINISH_SPEF)
  set ::clock_tree_built 1
  read_sdc $root_dir/constraints/func.sdc
  set_propagated_clock [all_clocks]
  set stream [open $::env(FINISH_FOUND) w]
  # Pins within limit_margin of their Liberty slew or capacitance limit at this corner, as the
  # functional constraints hold the test controls and again with scan_en free and test_mode high,
  # as mode shift holds them: a constant net is not judged.
  set limits_file [file rootname $::env(FINISH_FOUND)]_limits.txt
  report_check_types -max_slew -max_capacitance -max_count 5000 -digits 4 > $limits_file
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 1 [get_ports test_mode]
  report_check_types -max_slew -max_capacitance -max_count 5000 -digits 4 >> $limits_file
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set limits_in [open $limits_file]
  set section ""
  foreach line [split [read $limits_in] "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} { set section $kind }
    if {![regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> name limit value slack]} continue
    if {$section eq ""} { error "finish: $limits_file: a pin before any section: $line" }
    if {$value <= $limit * (1.0 - $limit_margin)} continue
    puts $stream [format "limit_%s %s %.4f" $section $name $value]
  }
  close $limits_in
  if {$corner eq "typ"} {
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_clock == 1"] {
      set slew [get_property $pin slew_max]
      if {$slew > $clock_slew_guard} { puts $stream [format "clock_pin %s %.4f" [get_full_name $pin] $slew] }
    }
  } elseif {$corner eq "slow"} {
    # Early leaf cells, each with its registers' earliest arrival and the least setup slack of the
    # paths that they launch.
    set registers [clk_register_leaves]
    set latest 0.0
    foreach entry $registers {
      lassign $entry pin cell leaf
      set arrival [get_property $pin arrival_max_rise]
      set latest [expr {max($latest, $arrival)}]
      if {![info exists earliest($leaf)] || $arrival < $earliest($leaf)} { set earliest($leaf) $arrival }
      lappend cells_of($leaf) $cell
    }
    foreach leaf [lsort [array names earliest]] {
      if {$earliest($leaf) >= $latest - $leaf_spread_guard} continue
      set slacks {}
      foreach cell $cells_of($leaf) {
        foreach out [get_pins -of_objects $cell -filter "direction == output"] { lappend slacks [get_property $out slack_max] }
      }
      set slack [numeric_min $slacks]
      if {$slack eq ""} { set slack 1e3 }
      puts $stream [format "early_leaf %s %.4f %.4f %.4f" $leaf $earliest($leaf) $latest $slack]
    }
  } elseif {$corner eq "fast" && [info exists ::env(FINISH_EARLY)]} {
    # The least hold slack at the data pins of each early leaf cell's registers.
    set early {}
    set stream_in [open $::env(FINISH_EARLY)]
    foreach line [split [string trim [read $stream_in]] "\n"] {
      if {[regexp {^early_leaf (\S+) } $line -> leaf]} { lappend early $leaf }
    }
    close $stream_in
    foreach entry [clk_register_leaves] {
      lassign $entry pin cell leaf
      if {[lsearch -exact $early $leaf] < 0} continue
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $input is_clock]} continue
        lappend hold_of($leaf) [get_property $input slack_min]
      }
    }
    foreach leaf $early {
      set slack [expr {[info exists hold_of($leaf)] ? [numeric_min $hold_of($leaf)] : ""}]
      if {$slack eq ""} { set slack 1e3 }
      puts $stream [format "leaf_hold %s %.4f" $leaf $slack]
    }
    foreach path [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $output_hold_guard] {
      puts $stream [format "output %s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  } else {
    foreach path [find_timing_paths -path_delay min -to [all_outputs] -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $output_hold_guard] {
      puts $stream [format "output %s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
  close $stream
  exit
}
set judged {}
set early_leaves {}
foreach corner {slow typ fast} spef [extract_in_own_session $back_dir/eco2.odb $back_dir/finish {slow typ fast}] {
  set found $back_dir/reports/finish_found_$corner.txt
  exec env FINISH_JUDGE=$corner FINISH_SPEF=$spef FINISH_FOUND=$found FINISH_EARLY=$back_dir/reports/finish_found_slow.txt \
    BACK_DIR=$back_dir BACK_THREADS=[setting BACK_THREADS 4] \
    openroad -no_init -exit -log $back_dir/finish_judge_$corner.log [info script] >@ stdout 2>@ stderr
  set stream [open $found]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {$line eq ""} continue
    if {[regexp {^early_leaf (\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.e+]+)$} $line -> leaf time latest setup]} {
      set leaf_early($leaf) [list $time $latest $setup]
      continue
    }
    if {[regexp {^leaf_hold (\S+) (-?[\d.e+]+)$} $line -> leaf hold]} {
      set leaf_hold($leaf) $hold
      continue
    }
    if {![regexp {^(clock_pin|output|limit_slew|limit_capacitance) (\S+) (-?[\d.]+)$} $line -> kind name value]} {
      error "finish: $found: line not parsed: $line"
    }
    lappend judged [list $kind $name $value]
  }
  close $stream
}
foreach leaf [lsort [array names leaf_early]] {
  lassign $leaf_early($leaf) time latest setup
  if {![info exists leaf_hold($leaf)]} { error "finish: early leaf $leaf has no hold figure from the fast judge" }
  set verdict "delayed"
  if {$setup < $leaf_setup_guard} { set verdict "left: setup slack $setup ns" }
  if {$leaf_hold($leaf) < $leaf_hold_guard} { set verdict "left: hold slack $leaf_hold($leaf) ns at fast" }
  puts [format "finish: early leaf %s at %.3f ns against the latest %.3f ns at slow, setup %.3f ns, hold %.3f ns at fast: %s" \
    $leaf $time $latest $setup $leaf_hold($leaf) $verdict]
  if {$verdict eq "delayed"} { lappend judged [list early_leaf $leaf $time] }
}

read_flow_views $back_dir/eco2.odb 1
# SCAN ENABLE OF THE REGISTER PORT
# Mode shift times scan_en to the register port's scan enables under the clk-to-reg_clk bound, a
# listed miss. The path runs from the port through the placement repair's buffers to the root of
# their own tree (scan_en_reg_clk_root, flow/place.tcl). On release 1.6's first finish three
# sg13g2_buf_1 on it drove 63 to 90 fF at 0.40 to 0.57 ns of transition at slow, and the miss grew
# from 2.721 ns to 2.759 ns. Each buffer on the path weaker than sg13g2_buf_4 becomes one.
set scan_root [$block findInst scan_en_reg_clk_root]
if {$scan_root eq "NULL"} { error "finish: no scan_en_reg_clk_root" }
set upstream $scan_root
while {1} {
  set feed [[$upstream findITerm A] getNet]
  set upstream ""
  foreach iterm [$feed getITerms] { if {[$iterm isOutputSignal]} { set upstream [$iterm getInst] } }
  if {$upstream eq ""} break
  set cell [sta::find_liberty_cell [[$upstream getMaster] getName]]
  if {$cell eq "" || ![$cell is_buffer]} { error "finish: [$upstream getName] on scan_en's path is not a buffer" }
  if {[[$upstream getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
    lappend judged [list scan_buffer [$upstream getName] 0]
  }
}
puts "finish: [llength $judged] pins to fix: $judged"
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
# As flow/eco2.tcl: only new cells move, and the nets of new cells lose their wires.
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
# The Liberty's fanout limit of 8 holds on every net; sign-off counts antenna diodes as
# capacitance and not as fanout. A net that already drives 8 other loads gives the new cell's
# input to the nearest net with room among those that its driver's siblings drive: buffers on
# the same input net, which carry the same signal at the same depth, or else the driver's own
# input net. In the first run of these fixes the four copies' clock, enable and scan-enable inputs
# took the ninth load of nets that already drove 8.
proc fanout_of {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} continue
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
    incr loads
  }
  return $loads
}
proc net_with_room {net x y} {
  if {[fanout_of $net] < 8} { return $net }
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  set cell [expr {$driver eq "" ? "" : [sta::find_liberty_cell [[$driver getMaster] getName]]}]
  if {$cell eq "" || ![$cell is_buffer]} { error "finish: [$net getName] drives 8 loads and no buffer drives it" }
  set best ""
  set best_distance 1e18
  foreach sibling [[[$driver findITerm A] getNet] getITerms] {
    if {[$sibling getIoType] ne "INPUT"} continue
    set inst [$sibling getInst]
    set sibling_cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$sibling_cell eq "" || ![$sibling_cell is_buffer]} continue
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL" || [fanout_of $out] >= 8} continue
    lassign [db_centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $out
    }
  }
  # Failing a sibling, the driver's own input net, one buffer earlier.
  set parent [[$driver findITerm A] getNet]
  if {$best eq "" && [fanout_of $parent] < 8} { set best $parent }
  if {$best eq ""} { error "finish: [$net getName] drives 8 loads and neither a sibling net nor its feed has room" }
  puts "finish: [$net getName] is full; [$best getName] takes the new load"
  return $best
}
proc db_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set fixed_nets {}
set added {}
if {[llength $judged] > 0} {
  snapshot
  # The clock nets of the judged pins, each once, as they stand before any edit.
  set items {}
  foreach item $judged {
    lassign $item kind name value
    if {$kind eq "clock_pin"} {
      set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
      if {[lsearch -exact $fixed_nets $net] >= 0} continue
      lappend fixed_nets $net
      lappend items [list clock_net $net $name]
    } elseif {$kind eq "early_leaf"} {
      lappend items [list early_leaf $name $value]
    } elseif {$kind eq "scan_buffer"} {
      lappend items [list scan_buffer $name $value]
    } elseif {$kind in {limit_slew limit_capacitance}} {
      # an SRAM input over its slew limit, or a driver over its capacitance limit, each once
      if {[lsearch -index 1 -exact $items $name] >= 0} continue
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      if {$kind eq "limit_slew" && [[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
        lappend items [list sram_input $name $value]
      } elseif {$kind eq "limit_capacitance" && [$iterm isOutputSignal]} {
        lappend items [list stronger $name $value]
      } else {
        puts "finish: $name near its [string range $kind 6 end] limit at $value, left: this stage does not repair it"
      }
    } else {
      lappend items [list output $name $value]
    }
  }
  global_route -start_incremental -allow_congestion
  foreach item $items {
    lassign $item kind net name
    if {$kind eq "clock_net"} {
      # The leaf cell that drives the net gets a second cell of its master for the half of its
      # registers furthest from it, at their centre, fed from the same nets.
      set driver ""
      set loads {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst]; continue }
        lappend loads $other
      }
      if {$driver eq "" || [llength $loads] < 2} { error "finish: $name: its clock net [$net getName] cannot be split" }
      lassign [db_centre $driver] dx dy
      set ::split_origin [list $dx $dy]
      set loads [lsort -command {apply {{a b} {
        lassign [db_centre [$a getInst]] ax ay
        lassign [db_centre [$b getInst]] bx by
        lassign $::split_origin ox oy
        expr {(abs($bx - $ox) + abs($by - $oy)) - (abs($ax - $ox) + abs($ay - $oy))}
      }}} $loads]
      set moved [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
      set base [regsub {_copy_\d+$} [$driver getName] ""]
      set k 1
      while {[$block findInst ${base}_copy_$k] ne "NULL"} { incr k }
      set master [$driver getMaster]
      set copy [odb::dbInst_create $block $master ${base}_copy_$k]
      set copy_net [odb::dbNet_create $block [$net getName]_split]
      $copy_net setSigType CLOCK
      set xs {}
      set ys {}
      foreach load $moved {
        lassign [db_centre [$load getInst]] x y
        lappend xs $x
        lappend ys $y
      }
      set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
      foreach input [$driver getITerms] {
        if {[$input getIoType] ne "INPUT" || [$input getNet] eq "NULL"} continue
        if {[$input getSigType] ni {SIGNAL CLOCK}} continue
        [$copy findITerm [[$input getMTerm] getName]] connect [net_with_room [$input getNet] $x $y]
      }
      foreach output [$copy getITerms] { if {[$output isOutputSignal]} { $output connect $copy_net } }
      foreach load $moved {
        $load disconnect
        $load connect $copy_net
      }
      $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $copy setPlacementStatus PLACED
      lappend added [$copy getName]
      puts "finish: [$net getName]: [llength $moved] of [llength $loads] registers to [$copy getName]"
    } elseif {$kind eq "early_leaf"} {
      set leaf [$block findInst $net]
      if {$leaf eq "NULL"} { error "finish: early leaf $net is not in the database" }
      set input [$leaf findITerm [expr {[[$leaf getMaster] findMTerm GCLK] ne "NULL" ? "CLK" : "A"}]]
      set feed [$input getNet]
      set index 0
      while {[$block findInst finish_late_$index] ne "NULL"} { incr index }
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] finish_late_$index]
      set delay_net [odb::dbNet_create $block finish_late_${index}_net]
      $delay_net setSigType CLOCK
      [$delay findITerm A] connect $feed
      [$delay findITerm X] connect $delay_net
      $input disconnect
      $input connect $delay_net
      set box [$leaf getBBox]
      $delay setLocation [$box xMin] [$box yMin]
      $delay setPlacementStatus PLACED
      lappend added [$delay getName]
      puts "finish: early leaf [$leaf getName]: [$delay getName] ahead of its clock input"
    } elseif {$kind eq "sram_input"} {
      # As the closing ECO: a buffer at the driver drives the wire to the SRAM input alone.
      set iterm [sta::sta_to_db_pin [get_pins $net]]
      set driver ""
      foreach other [[$iterm getNet] getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
      if {$driver eq ""} { error "finish: no driver on the net of $net" }
      set box [$driver getBBox]
      set index 0
      while {[$block findInst finish_sram_in_$index] ne "NULL"} { incr index }
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [get_pins $net]] \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name finish_sram_in_$index -net_name finish_sram_in_${index}_net
      lappend added finish_sram_in_$index
      puts "finish: $net at $name ns: finish_sram_in_$index beside [$driver getName]"
    } elseif {$kind eq "scan_buffer"} {
      set inst [$block findInst $net]
      set from [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
      lappend added [$inst getName]
      puts "finish: [$inst getName] on scan_en's path from $from to sg13g2_buf_4"
    } elseif {$kind eq "stronger"} {
      # the next drive strength of the same cell
      set inst [[sta::sta_to_db_pin [get_pins $net]] getInst]
      set master_name [[$inst getMaster] getName]
      if {![regexp {^(.*)_(\d+)$} $master_name -> stem strength]} { error "finish: $master_name has no drive strength" }
      set stronger ""
      foreach candidate {1 2 4 8 16} {
        if {$candidate > $strength && $stronger eq "" && [[ord::get_db] findMaster ${stem}_$candidate] ne "NULL"} {
          set stronger [[ord::get_db] findMaster ${stem}_$candidate]
        }
      }
      if {$stronger eq ""} {
        puts "finish: $net at $name pF, left: no stronger cell than $master_name"
        continue
      }
      $inst swapMaster $stronger
      lappend added [$inst getName]
      puts "finish: $net at $name pF: [$inst getName] from $master_name to [$stronger getName]"
    } else {
      # A delay cell ahead of the port's output buffer lengthens only the path to the port.
      set name $net
      set bterm [$block findBTerm $name]
      set port_net [$bterm getNet]
      set buffer ""
      foreach other [$port_net getITerms] { if {[$other isOutputSignal]} { set buffer [$other getInst] } }
      if {$buffer eq ""} { error "finish: output $name has no driver" }
      set input [$buffer findITerm A]
      set feed [$input getNet]
      set index [llength $added]
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] finish_hold_$index]
      set delay_net [odb::dbNet_create $block finish_hold_${index}_net]
      [$delay findITerm A] connect $feed
      [$delay findITerm X] connect $delay_net
      $input disconnect
      $input connect $delay_net
      set box [$buffer getBBox]
      $delay setLocation [$box xMin] [$box yMin]
      $delay setPlacementStatus PLACED
      lappend added [$delay getName]
      puts "finish: output $name: [$delay getName] ahead of [$buffer getName]"
    }
  }
  # a diode beside each SRAM input whose net an edit changed, and beside any other without one within
  # reach (flow/sram_diodes.tcl)
  if {[lsearch -index 0 -exact $items sram_input] >= 0} {
    puts "finish: [protect_sram_inputs finish $back_dir/reports/finish_sram_diodes_added.txt] SRAM input diodes added"
  }
  global_connect
  legalize_edits
  set touched [touched_nets]
  global_route -end_incremental -allow_congestion
  set drc_file $back_dir/reports/finish_drc.rpt
  detailed_route -output_drc $drc_file -droute_end_iter 10 -verbose 1
  set antenna_round 0
  while {$antenna_round < 3 && [check_antennas] > 0} {
    incr antenna_round
    repair_antennas $antenna_cell -iterations 3 -ratio_margin 20
    detailed_route -output_drc $drc_file -droute_end_iter 10 -verbose 1
  }
  puts "finish: [llength $added] cells added ($added), $touched nets rerouted, $antenna_round antenna rounds"
}

# FILL
# Plain fill only: the kit's decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_design_area

# SUPPLY NOTCHES ON METAL5
# The grid stage fills them (flow/supply_notches.tcl); a fill that the finish still adds is reported.
source [file join [file dirname [info script]] supply_notches.tcl]
puts "finish: [fill_supply_notches Metal5 $back_dir/reports/finish_notches.txt] supply notches filled on Metal5"

# SRAM INPUT DIODES
# The final judge: every SRAM input that a logic cell drives has a diode on its net (flow/sram_diodes.tcl).
# Writes each such input with the distance from the pin to the nearest diode on its net (um) to
# report_file, prints how many lie beyond sram_diode_reach, and returns the number of driven SRAM
# inputs with no diode on their net. Legalization can put a diode beyond the reach where the rows
# beside the macro's pin edge are full; those are counted and not judged.
proc sram_input_diode_distances {report_file} {
  global sram_master sram_diode_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $report_file w]
  puts $stream "# SRAM input, net, distance from the pin to the nearest diode on its net (um; - for none)"
  set bare 0
  set far 0
  set farthest 0.0
  set judged 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getIoType] ne "INPUT"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver [net_driver $net]
      if {$driver ne "" && [drives_constant $driver]} continue
      incr judged
      lassign [box_centre [$iterm getBBox]] px py
      set nearest ""
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        set master [$load_inst getMaster]
        if {[$master getType] ne "CORE_ANTENNACELL"} continue
        lassign [$load_inst getLocation] dx dy
        set distance [expr {hypot($dx + [$master getWidth] / 2 - $px, $dy + [$master getHeight] / 2 - $py) / $dbu}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
      }
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$nearest eq ""} {
        incr bare
        puts $stream "$pin_name [$net getName] -"
        continue
      }
      if {$nearest > $sram_diode_reach} { incr far }
      set farthest [expr {max($farthest, $nearest)}]
      puts $stream [format "%s %s %.1f" $pin_name [$net getName] $nearest]
    }
  }
  close $stream
  puts [format "sram_diodes: %d driven SRAM inputs, %d without a diode on their net, %d with their nearest diode beyond %.0f um (farthest %.1f um)" \
    $judged $bare $far $sram_diode_reach $farthest]
  return $bare
}
set sram_inputs_bare [sram_input_diode_distances $back_dir/reports/finish_sram_diodes.txt]
if {$sram_inputs_bare > 0} {
  error "finish: $sram_inputs_bare SRAM inputs have no antenna diode on their net ($back_dir/reports/finish_sram_diodes.txt)"
}

# FINAL DATABASE
write_db $final_dir/$top.odb
write_def $final_dir/$top.def

# GDS
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set sram_gds $sram_dir/gds/$sram_master.gds
exec klayout -zz -r $root_dir/scripts/stream_gds.py \
  -rd def_file=$final_dir/$top.def -rd out=$final_dir/$top.gds -rd top=$top \
  -rd tech=$platform_dir/sg13g2.lyt -rd layer_map=$platform_dir/sg13g2.map \
  -rd lefs=[join [list $tech_lef $cell_lef $sram_lef]] -rd gds=[join [list $cell_gds $sram_gds]] \
  >@ stdout 2>@ stderr
