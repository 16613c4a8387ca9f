source [file join [file dirname [info script]] .. flow config.tcl]
set_thread_count [setting CLOCK_POWER_THREADS 4]
set db_file $::env(CLOCK_POWER_DB)
set spef [setting CLOCK_POWER_SPEF ""]
set activity [setting CLOCK_POWER_ACTIVITY ""]
set gate_table [setting CLOCK_POWER_GATES ""]
set signals [setting CLOCK_POWER_SIGNALS ""]
set cells_out $::env(CLOCK_POWER_CELLS)
set gates_out $::env(CLOCK_POWER_GATE_TABLE)
foreach file [list $db_file $spef $activity $gate_table $signals] {
  if {$file ne "" && ![file readable $file]} { error "clock_power: cannot read $file" }
}
if {$activity eq "" && ($gate_table eq "" || $signals eq "")} {
  error "clock_power: give CLOCK_POWER_ACTIVITY (workload), or CLOCK_POWER_GATES and CLOCK_POWER_SIGNALS (clock-only)"
}
set mode [expr {$activity ne "" ? "workload" : "clock"}]

# TIMING VIEW
# Typical corner, as sign-off's power.
read_liberty $cell_libs(typ)
read_liberty $sram_libs(typ)
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $rc_script
if {$spef ne ""} {
  read_spef $spef
  set parasitics $spef
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_sdc [setting CLOCK_POWER_SDC $root_dir/constraints/func.sdc]
set scene [sta::cmd_scene]

# CLOCK NETWORK
# Every instance with an output pin that carries a clock, as sign-off's power groups count the
# clock network.
set clock_cells {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} continue
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[dict exists $clock_cells $inst]} continue
  dict set clock_cells $inst [list $pin [get_property [lindex $clocks 0] name]]
}
puts "clock_power: [dict size $clock_cells] clock network cells"

# Clock periods and sources
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set toggle_rate($name) [expr {2.0 / ([get_property $clock period] * 1e-9)}]
  foreach source [get_property $clock sources] { set source_clock([get_full_name $source]) $name }
}

proc liberty_cell {inst} {
  return [sta::find_liberty_cell [[$inst getMaster] getName]]
}
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The input that carries the clock, and the cell or port that drives it.
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[llength [get_property [sta_pin $iterm] clocks]]} { return $iterm }
  }
  return ""
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return "port:[$bterm getName]" }
  }
  return ""
}
proc output_iterm {inst} {
  global clock_cells
  return [sta::sta_to_db_pin [lindex [dict get $clock_cells $inst] 0]]
}
proc loads_of {net} {
  if {$net eq "NULL"} { return {} }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  return $loads
}

# Each cell's feed, and its level: cells from the clock port, the cell itself counted.
dict for {inst value} $clock_cells {
  set input [clock_input $inst]
  if {$input eq ""} { error "clock_power: [$inst getName] carries a clock on no input" }
  set feed($inst) [net_driver [$input getNet]]
  set clock_in($inst) $input
}
proc level_of {inst} {
  global feed level
  if {[info exists level($inst)]} { return $level($inst) }
  set up $feed($inst)
  if {$up eq "" || [string match port:* $up]} {
    set level($inst) 1
  } elseif {![info exists feed($up)]} {
    error "clock_power: [$inst getName] is fed by [$up getName], outside the clock network"
  } else {
    set level($inst) [expr {[level_of $up] + 1}]
  }
  return $level($inst)
}

# ROLES
# Clock gates by their Liberty clock pin, which is no register's, and other logic on a clock as
# other. The flow's own buffers by the names that flow/clock_structure.tcl, flow/cts.tcl and
# flow/eco2.tcl give them. The tool's buffers and inverters by their place: a cell whose output
# reaches no sink (register, macro or logic) is a dummy load, a cell that feeds a macro's clock
# pin an SRAM tap, a cell ahead of a trunk, branch or delay cell part of the trunk, and any other
# a cell of the tool's tree. The sinks below each cell are counted.
proc sinks_below {inst} {
  global clock_cells sinks
  if {[info exists sinks($inst)]} { return $sinks($inst) }
  set count 0
  foreach load [loads_of [[output_iterm $inst] getNet]] {
    set load_inst [$load getInst]
    incr count [expr {[dict exists $clock_cells $load_inst] ? [sinks_below $load_inst] : 1}]
  }
  set sinks($inst) $count
  return $count
}
set flow_roles {
  clock_trunk_* trunk
  clock_branch_* branch
  clock_delay_* delay
  clock_gates_* {gate root}
  clock_split_* {net cut}
  clock_leaf_* {leaf buffer}
  clock_idle_leaf_* {idle gate leaf buffer}
  clock_idle_feed_* {idle gate feed}
  clock_idle_delay_* {idle gate delay}
  reg_clock_leaf_* {leaf buffer}
  clock_late_* {early-leaf delay}
  *u_macro_clock_feed {SRAM tap feed}
  eco2_port_clk_* {port clock delay}
}
dict for {inst value} $clock_cells {
  set cell [liberty_cell $inst]
  set name [$inst getName]
  set out_net [[output_iterm $inst] getNet]
  if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
    set lib_pin [get_lib_pins "[[$inst getMaster] getName]/[[$clock_in($inst) getMTerm] getName]"]
    if {[get_property $lib_pin is_clock] && ![get_property $lib_pin is_register_clock]} {
      set role($inst) {clock gate}
    } else {
      set role($inst) other
    }
    continue
  }
  set role($inst) ""
  foreach {pattern label} $flow_roles {
    if {[string match $pattern $name]} { set role($inst) $label }
  }
  if {$role($inst) ne ""} continue
  if {[sinks_below $inst] == 0} {
    set role($inst) {dummy load}
    continue
  }
  foreach load [loads_of $out_net] {
    if {[get_property [get_lib_cells -of_objects [get_cells [[$load getInst] getName]]] is_memory]} {
      set role($inst) {SRAM tap}
    }
  }
  if {$role($inst) eq ""} { set role($inst) {tool tree} }
}
dict for {inst value} $clock_cells {
  if {$role($inst) ni {trunk branch delay}} continue
  set up $feed($inst)
  while {$up ne "" && ![string match port:* $up] && $role($up) eq {tool tree}} {
    set role($up) trunk
    set up $feed($up)
  }
}

# The branch driver and the clock gate above each cell (the cell's own, for a gate).
proc above {inst wanted} {
  global feed role
  set up $inst
  while {$up ne "" && ![string match port:* $up]} {
    if {$role($up) eq $wanted} { return $up }
    set up $feed($up)
  }
  return ""
}

# ACTIVITY
# With CLOCK_POWER_ACTIVITY every pin takes sign-off's annotation of the workload. Without it each
# clock port toggles twice a period, and each clock gate passes the enable fraction of its row in
# CLOCK_POWER_GATES to every net below it. Other pins then take sign-off's annotation from
# CLOCK_POWER_SIGNALS where their name has one.
namespace eval ::so {} ;# sign-off's annotation fills ::so::activity
if {$mode eq "workload"} {
  source $activity
} else {
  source $signals
  set stream [open $gate_table]
  set header ""
  while {[gets $stream line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    set fields [split $line \t]
    if {$header eq ""} {
      set header $fields
      foreach column {gate enable_source enable_fraction gate_duty gate_toggle_per_s} {
        if {[lsearch -exact $header $column] < 0} { error "clock_power: $gate_table has no column $column" }
      }
      continue
    }
    if {[llength $fields] != [llength $header]} { error "clock_power: $gate_table: line not parsed: $line" }
    set row {}
    foreach column $header field $fields { dict set row $column $field }
    foreach column {enable_fraction gate_duty gate_toggle_per_s} {
      if {![string is double -strict [dict get $row $column]]} { error "clock_power: $gate_table: $column not a number: $line" }
    }
    set by_gate([dict get $row gate]) $row
    set source [dict get $row enable_source]
    if {$source ne "-" && ![info exists by_enable($source)]} { set by_enable($source) $row }
  }
  close $stream
  if {![array size by_gate]} { error "clock_power: $gate_table holds no gate" }
}

# The first cell that is not a buffer ahead of a gate's enable: its output pin, or the port.
proc enable_source {gate} {
  set iterm [$gate findITerm GATE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "-" }
  set net [$iterm getNet]
  while 1 {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] { return [plain_name [$bterm getName]] }
      return "-"
    }
    set cell [liberty_cell [$driver getInst]]
    set input [[$driver getInst] findITerm A]
    if {$cell eq "" || ![$cell is_buffer] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return [plain_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    }
    set net [$input getNet]
  }
}

# Sign-off's annotation of a pin, else of the pin that drives its net, through buffers.
proc driving_activity {iterm} {
  while 1 {
    set key [string map {/ .} [plain_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    if {[info exists ::so::activity($key)]} { return $::so::activity($key) }
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        set key [plain_name [$bterm getName]]
        if {[info exists ::so::activity($key)]} { return $::so::activity($key) }
      }
      return ""
    }
    set key [string map {/ .} [plain_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    if {[info exists ::so::activity($key)]} { return $::so::activity($key) }
    set cell [liberty_cell [$driver getInst]]
    set iterm [[$driver getInst] findITerm A]
    if {$cell eq "" || ![$cell is_buffer] || $iterm eq "NULL"} { return "" }
  }
}

set gates {}
dict for {inst value} $clock_cells {
  if {$role($inst) eq {clock gate}} { lappend gates $inst }
}
foreach gate $gates { set source_of($gate) [enable_source $gate] }

if {$mode eq "clock"} {
  # Each gate's row: by its name, by the name of the gate it copies, by its enable's source, and
  # last by a gate on the same enable net.
  foreach gate $gates {
    set name [plain_name [$gate getName]]
    if {[info exists by_gate($name)]} {
      set row_of($gate) [list $by_gate($name) name]
    } elseif {[regexp {^(.*)_copy_[0-9]+$} $name -> original] && [info exists by_gate($original)]} {
      set row_of($gate) [list $by_gate($original) copy]
    } elseif {[info exists by_enable($source_of($gate))]} {
      set row_of($gate) [list $by_enable($source_of($gate)) enable]
    }
  }
  foreach gate $gates {
    if {[info exists row_of($gate)]} continue
    set net [[$gate findITerm GATE] getNet]
    foreach other $gates {
      if {[info exists row_of($other)] && [lindex $row_of($other) 1] ne "net" && [[$other findITerm GATE] getNet] eq $net} {
        set row_of($gate) [list [lindex $row_of($other) 0] net]
        break
      }
    }
  }
  set unmatched {}
  foreach gate $gates {
    if {![info exists row_of($gate)]} { lappend unmatched [plain_name [$gate getName]] }
  }
  if {[llength $unmatched]} {
    error "clock_power: [llength $unmatched] clock gates not in $gate_table, such as [lrange $unmatched 0 2]"
  }

  # Fractions from the ports down, in level order.
  set order [lsort -command {apply {{a b} {expr {[level_of $a] - [level_of $b]}}}} [dict keys $clock_cells]]
  foreach inst $order {
    lassign [dict get $clock_cells $inst] pin clock
    set up $feed($inst)
    set in_fraction [expr {$up eq "" || [string match port:* $up] ? 1.0 : $fraction($up)}]
    set in_duty [expr {$up eq "" || [string match port:* $up] ? 0.5 : $duty($up)}]
    if {$role($inst) eq {clock gate}} {
      set enable [dict get [lindex $row_of($inst) 0] enable_fraction]
      set fraction($inst) [expr {$in_fraction * $enable}]
      set duty($inst) [expr {$in_duty * $enable}]
      # A gate's other inputs without a name in sign-off's annotation (a copy's, or one behind a
      # new buffer) take it from the pin that drives them; the enable falls back on its row. Left
      # to the timer's default, the scan enable toggled 0.1 times a period.
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND} || $iterm eq $clock_in($inst)} continue
        set found [driving_activity $iterm]
        if {$found eq "" && [[$iterm getMTerm] getName] eq "GATE"} {
          set row [lindex $row_of($inst) 0]
          set found [list [dict get $row gate_toggle_per_s] [dict get $row gate_duty]]
        }
        if {$found eq ""} { error "clock_power: no activity for [plain_name [$inst getName]]/[[$iterm getMTerm] getName]" }
        sta::set_power_pin_activity [sta_pin $iterm] {*}$found
        set applied($iterm) $found
      }
    } else {
      set fraction($inst) $in_fraction
      set cell [liberty_cell $inst]
      set duty($inst) [expr {$cell ne "" && [$cell is_inverter] ? 1.0 - $in_duty : $in_duty}]
    }
    set rate [expr {$toggle_rate($clock) * $fraction($inst)}]
    sta::set_power_pin_activity [sta_pin $clock_in($inst)] [expr {$toggle_rate($clock) * $in_fraction}] $in_duty
    sta::set_power_pin_activity $pin $rate $duty($inst)
    foreach load [loads_of [[output_iterm $inst] getNet]] {
      sta::set_power_pin_activity [sta_pin $load] $rate $duty($inst)
    }
  }
  foreach {port clock} [array get source_clock] {
    sta::set_power_input_port_activity [get_ports $port] $toggle_rate($clock) 0.5
  }
}

# The annotation of a pin as sign-off gives it, else as the timer reports it.
proc annotated {pin} {
  set key [string map {/ .} [plain_name [get_full_name $pin]]]
  if {[info exists ::so::activity($key)]} { return $::so::activity($key) }
  return [lrange [get_property $pin activity] 0 1]
}

# POWER
# Switching power is the output net's: half C V^2 times its toggle rate. It is split into wire and
# pins in proportion to the net's wire and pin capacitance.
set rows {}
set mismatched {}
dict for {inst value} $clock_cells {
  lassign $value pin clock
  set out_net [[output_iterm $inst] getNet]
  set sta_inst [get_cells [$inst getName]]
  lassign [sta::instance_power $sta_inst $scene] internal switching leakage total
  lassign [get_property $pin activity] density pin_duty origin
  set toggles [expr {$density / $toggle_rate($clock)}]
  set wanted [expr {$mode eq "clock" ? $fraction($inst) : [lindex [annotated $pin] 0] / $toggle_rate($clock)}]
  if {abs($toggles - $wanted) > 1e-3} {
    lappend mismatched "[plain_name [$inst getName]] $toggles/$wanted ($origin)"
  }
  set net [get_nets -quiet -of_objects $pin]
  set wire 0.0
  set pins 0.0
  if {[llength $net]} {
    set wire [sta::Net_wire_capacitance $net $scene max]
    set pins [sta::Net_pin_capacitance $net $scene max]
  }
  set share [expr {$wire + $pins > 0 ? $wire / ($wire + $pins) : 0.0}]
  set branch [above $inst branch]
  set gate [above $inst {clock gate}]
  lappend rows [list [plain_name [$inst getName]] [[$inst getMaster] getName] $clock $role($inst) [level_of $inst] \
    [expr {$branch eq "" ? "-" : [plain_name [$branch getName]]}] \
    [expr {$gate eq "" ? "-" : [plain_name [$gate getName]]}] \
    [format %.6f $toggles] [format %.6e [expr {$internal * 1e3}]] [format %.6e [expr {$switching * 1e3}]] \
    [format %.6e [expr {$switching * $share * 1e3}]] [format %.6e [expr {$switching * (1 - $share) * 1e3}]] \
    [format %.6e [expr {$leakage * 1e3}]] [format %.4f [expr {$wire * 1e15}]] [format %.4f [expr {$pins * 1e15}]] \
    [llength [loads_of $out_net]] [sinks_below $inst] [expr {$out_net eq "NULL" ? "-" : [plain_name [$out_net getName]]}]]
  set cell_mw($inst) [expr {$total * 1e3}]
}
# A clock output whose power used another activity than the one set fails the run.
if {[llength $mismatched]} {
  error "clock_power: [llength $mismatched] clock outputs toggle at another fraction than set, such as [lrange $mismatched 0 2]"
}

set label "database $db_file, parasitics $parasitics, [expr {$mode eq "workload" ? "activity $activity" : "clock-only activity from $gate_table"}]"
set stream [open $cells_out w]
puts $stream "# scripts/clock_power.tcl: clock network cells at typical; $label"
puts $stream [join {instance master clock role level branch gate toggle_fraction internal_mw switching_mw
  switching_wire_mw switching_pins_mw leakage_mw wire_ff pin_ff loads sinks net} \t]
foreach row [lsort -index 0 [lsort -integer -index 4 [lsort -index 2 $rows]]] { puts $stream [join $row \t] }
close $stream

# CLOCK GATES
# Each gate's registers: the sinks that its gated clock reaches through buffers and inverters.
# Spread, centroid and distances are Manhattan, between cell centres, in um.
proc registers_below {net} {
  global clock_cells role
  set found {}
  foreach load [loads_of $net] {
    set inst [$load getInst]
    if {[dict exists $clock_cells $inst]} {
      if {$role($inst) eq {clock gate}} continue
      lappend found {*}[registers_below [[output_iterm $inst] getNet]]
    } elseif {[get_property [sta_pin $load] is_register_clock]} {
      lappend found $inst
    }
  }
  return $found
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
dict for {inst value} $clock_cells {
  set gate [above $inst {clock gate}]
  if {$gate eq ""} continue
  incr tree_cells($gate)
  set tree_mw($gate) [expr {[info exists tree_mw($gate)] ? $tree_mw($gate) + $cell_mw($inst) : $cell_mw($inst)}]
}
set stream [open $gates_out w]
puts $stream "# scripts/clock_power.tcl: clock gates at typical; $label"
puts $stream [join {gate registers bbox_width_um bbox_height_um max_from_centroid_um gate_from_centroid_um
  enable_fraction gclk_toggle_per_s gate_duty gate_toggle_per_s fraction_from enable_source tree_cells tree_mw} \t]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set registers [registers_below [[output_iterm $gate] getNet]]
  set count [llength $registers]
  set width 0.0
  set height 0.0
  set farthest 0.0
  set from_gate 0.0
  if {$count} {
    set xs {}
    set ys {}
    foreach register $registers {
      lassign [centre $register] x y
      lappend xs $x
      lappend ys $y
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / $count}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / $count}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    foreach x $xs y $ys { set farthest [expr {max($farthest, (abs($x - $cx) + abs($y - $cy)) / $dbu)}] }
    lassign [centre $gate] gx gy
    set from_gate [expr {(abs($gx - $cx) + abs($gy - $cy)) / $dbu}]
  }
  # The figures as set, since the timer reports a few digits only.
  lassign [dict get $clock_cells $gate] pin clock
  if {$mode eq "workload"} {
    set gclk [lindex [annotated $pin] 0]
    lassign [annotated [sta_pin [$gate findITerm GATE]]] gate_rate gate_duty
  } else {
    set gclk [expr {$toggle_rate($clock) * $fraction($gate)}]
    lassign $applied([$gate findITerm GATE]) gate_rate gate_duty
  }
  set from [expr {$mode eq "workload" ? "measured" : [lindex $row_of($gate) 1]}]
  puts $stream [join [list [plain_name [$gate getName]] $count [format %.1f $width] [format %.1f $height] \
    [format %.1f $farthest] [format %.1f $from_gate] [format %.6f [expr {$gclk / $toggle_rate($clock)}]] \
    [format %.6g $gclk] [format %.6f $gate_duty] [format %.6g $gate_rate] $from $source_of($gate) \
    $tree_cells($gate) [format %.6e $tree_mw($gate)]] \t]
}
close $stream

# TOTALS
set sums {}
foreach row $rows {
  set key [lindex $row 3]
  set old [expr {[dict exists $sums $key] ? [dict get $sums $key] : {0 0.0 0.0 0.0}}]
  lassign $old count internal switching leakage
  dict set sums $key [list [incr count] [expr {$internal + [lindex $row 8]}] [expr {$switching + [lindex $row 9]}] \
    [expr {$leakage + [lindex $row 12]}]]
}
set all {0 0.0 0.0 0.0}
puts [format "%-18s %6s %12s %12s %12s %12s" role cells internal_mw switching_mw leakage_mw total_mw]
foreach key [lsort [dict keys $sums]] {
  lassign [dict get $sums $key] count internal switching leakage
  puts [format "%-18s %6d %12.4f %12.4f %12.4f %12.4f" $key $count $internal $switching $leakage \
    [expr {$internal + $switching + $leakage}]]
  set all [lmap a $all b [list $count $internal $switching $leakage] {expr {$a + $b}}]
}
lassign $all count internal switching leakage
puts [format "%-18s %6d %12.4f %12.4f %12.4f %12.4f" total $count $internal $switching $leakage \
  [expr {$internal + $switching + $leakage}]]
set nets {}
set unloaded 0
dict for {inst value} $clock_cells {
  set net [[output_iterm $inst] getNet]
  if {$net eq "NULL"} continue
  dict set nets $net 1
  if {[llength [loads_of $net]] == 0} { incr unloaded }
}
puts "clock nets: [array size source_clock] at clock ports, [dict size $nets] at cell outputs ($unloaded without load)"
if {$mode eq "workload"} {
  puts [format "design_power_mw %.4f" [expr {[lindex [sta::design_power $scene] 3] * 1e3}]]
}
puts "clock_power: wrote $cells_out and $gates_out"
