source [file join [file dirname [info script]] back_common.tcl]
set placed_db [setting BACK_PLACED $root_dir/build/pnr/place.odb]
set chain_count [setting BACK_CHAINS 16]

read_liberty $cell_libs(slow)
read_liberty $sram_libs(slow)
read_db $placed_db

set block [ord::get_db_block]
file delete $back_dir/reports/scan_cells.txt
report_cell_counts $back_dir/reports/scan_cells.txt placed
set dbu [$block getDbUnitsPerMicron]

# FENCES
# Exclusive regions filled to about 60% had no room for the 9,000 clock, repair and hold cells
# that the back end adds; legalization then moved cells up to 2.5 mm. Placement now draws its
# unit boxes as guides only; any region that a database still holds is released here, and the
# units stay where placement put them.
set fences 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr fences
}
puts "scan: $fences placement regions released"

# NET TRACING
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}
# Swig pointers name their class.
proc is_port {term} {
  return [string match *dbBTerm $term]
}
proc is_buffer {master} {
  set lib_cell [sta::find_liberty_cell [$master getName]]
  return [expr {$lib_cell ne "" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])}]
}
# The clock port behind a pin: through buffers, inverters and clock gates (GCLK to CLK).
proc clock_root {net} {
  global root_of
  if {[info exists root_of($net)]} { return $root_of($net) }
  set root ""
  set driver [driver_of $net]
  if {$driver ne ""} {
    if {[is_port $driver]} {
      set root [$driver getName]
    } else {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master findMTerm GCLK] ne "NULL"} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[is_buffer $master]} {
        set input [lindex [lmap iterm [$inst getITerms] {
          expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set root [clock_root [$input getNet]]
      }
    }
  }
  set root_of($net) $root
  return $root
}
# Whether a clock gate lies between the clock port and a net: through buffers and inverters.
proc clock_gated {net} {
  global gated_of
  if {[info exists gated_of($net)]} { return $gated_of($net) }
  set gated 0
  set driver [driver_of $net]
  if {$driver ne "" && ![is_port $driver]} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set gated 1
    } elseif {[is_buffer $master]} {
      set input [lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set gated [clock_gated [$input getNet]]
    }
  }
  set gated_of($net) $gated
  return $gated
}
proc ungated {inst} {
  return [expr {![clock_gated [[$inst findITerm CLK] getNet]]}]
}
# The cell or port behind a net, through buffers only.
proc source_of {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || [is_port $driver]} { return $driver }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]] || [[$inst getMaster] findMTerm A] eq "NULL"} { return $driver }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
}

proc is_tie {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm L_LO] ne "NULL" || [$master findMTerm L_HI] ne "NULL"}]
}
proc q_net {inst} {
  global block
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS AND THEIR CLOCKS
set flops {}
set plain 0
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    incr plain
    continue
  }
  lappend flops $inst
}
if {$plain > 0} {
  error "scan: $plain registers are not scan flops"
}
foreach inst $flops {
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} { error "scan: no clock port behind [$inst getName]" }
  set domain($inst) $clock
  lappend members($clock) $inst
}

# SYNCHRONIZER FIRST STAGES
# A first stage feeds one flop's D and nothing else, and takes its D from a flop of the
# other clock (two-flop synchronizer) or holds a constant D with its reset straight from
# the reset pin (reset synchronizer).
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} continue
    set inst [$iterm getInst]
    if {[[sta::find_liberty_cell [[$inst getMaster] getName]] is_buffer]} {
      lappend loads {*}[loads_of [[$inst findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] { lappend loads $bterm }
  return $loads
}
set first_stages {}
foreach inst $flops {
  set loads [loads_of [q_net $inst]]
  if {[llength $loads] != 1 || [is_port [lindex $loads 0]] || [[lindex $loads 0] getMTerm] eq "NULL"
      || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
  set source [source_of [[$inst findITerm D] getNet]]
  if {$source eq "" || [is_port $source]} continue
  set driver [$source getInst]
  if {[info exists domain($driver)] && $domain($driver) ne $domain($inst)} {
    lappend first_stages $inst
  } elseif {[is_tie $driver]} {
    set reset_source [source_of [[$inst findITerm RESET_B] getNet]]
    if {$reset_source ne "" && [is_port $reset_source]} {
      lappend first_stages $inst
    }
  }
}
foreach inst $first_stages { set first_stage($inst) 1 }
puts "scan: synchronizer first stages: [lmap inst $first_stages {$inst getName}]"

# CHAINS PER CLOCK
# Each clock gets chains in proportion to its flops, at least one, so no chain crosses clocks.
set clocks [lsort [array names members]]
set total [llength $flops]
set left $chain_count
foreach clock $clocks {
  set chains($clock) [expr {max(1, int(round($chain_count * [llength $members($clock)] / double($total))))}]
}
set largest [lindex [lsort -command {apply {{a b} {
  expr {[llength $::members($a)] - [llength $::members($b)]}}}} $clocks] end]
set others 0
foreach clock $clocks { if {$clock ne $largest} { incr others $chains($clock) } }
set chains($largest) [expr {$chain_count - $others}]

# ORDER BY LOCATION
# Flops are sorted along a Hilbert curve over the die and cut into equal runs, so each chain
# covers one compact area and neighbours in a chain are neighbours on the die.
proc hilbert_index {order x y} {
  set d 0
  for {set s [expr {$order / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$s - 1 - $x}]
        set y [expr {$s - 1 - $y}]
      }
      set swap $x
      set x $y
      set y $swap
    }
  }
  return $d
}
set die [$block getDieArea]
set span [expr {max([$die dx], [$die dy])}]
set order 1024
set chain_index 0
set chain_list {}
foreach clock $clocks {
  set keyed {}
  foreach inst $members($clock) {
    lassign [centre [$inst getBBox]] x y
    set x [expr {min($order - 1, $x * $order / $span)}]
    set y [expr {min($order - 1, $y * $order / $span)}]
    lappend keyed [list [hilbert_index $order $x $y] $inst]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set count [llength $sorted]
  for {set k 0} {$k < $chains($clock)} {incr k} {
    set first [expr {$k * $count / $chains($clock)}]
    set last [expr {($k + 1) * $count / $chains($clock) - 1}]
    set chain [lrange $sorted $first $last]
    # The chain's ends meet the scan ports, and sign-off holds the clock skew among the registers
    # at ports. A flop behind a clock gate was clocked 1.2 ns after the mean of them
    # (runs/back_frozen.rst), so each end is the flop nearest to it along the chain that sits on
    # an ungated branch; the chain keeps its order otherwise.
    set head [lsearch -exact [lmap inst $chain {ungated $inst}] 1]
    if {$head < 0} {
      puts "WARNING: scan: chain $chain_index has no flop on an ungated clock branch"
    } elseif {$head > 0} {
      set chain [concat [list [lindex $chain $head]] [lreplace $chain $head $head]]
    }
    # A chain never ends on a synchronizer's first stage: its Q would drive a port. The last flop
    # that is neither a first stage nor gated moves to the end, or else the last that is no
    # first stage.
    set tail -1
    for {set i [expr {[llength $chain] - 1}]} {$i > 0} {incr i -1} {
      set inst [lindex $chain $i]
      if {![info exists first_stage($inst)] && [ungated $inst]} { set tail $i; break }
    }
    if {$tail < 0} {
      puts "WARNING: scan: chain $chain_index has no last flop on an ungated clock branch"
      for {set i [expr {[llength $chain] - 1}]} {$i > 0} {incr i -1} {
        if {![info exists first_stage([lindex $chain $i])]} { set tail $i; break }
      }
    }
    if {$tail < 0} { error "scan: chain $chain_index has no last flop that is no synchronizer first stage" }
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
    lappend chain_list [list $chain_index $clock $chain]
    incr chain_index
  }
}

# PORTS
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
# The port buffers that placement added give the master for new ones.
set port_buffer_master ""
foreach iterm [[port_net ref_word] getITerms] {
  if {[is_buffer [[$iterm getInst] getMaster]]} { set port_buffer_master [[$iterm getInst] getMaster] }
}
if {$port_buffer_master eq ""} { error "scan: no port buffer on ref_word" }
proc new_buffer {name input output x y} {
  global block port_buffer_master
  set inst [odb::dbInst_create $block $port_buffer_master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
proc pin_location {bterm} {
  return [centre [$bterm getBBox]]
}
proc q_net {inst} {
  global block
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm getIoType] ne "OUTPUT"} { incr count } }
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] ne "INPUT"} { incr count } }
  return $count
}
proc hook_output {name chain_net} {
  global block
  set bterm [$block findBTerm $name]
  set sink $bterm
  set net [port_net $name]
  while {1} {
    set driver [driver_of $net]
    set shared [expr {[sink_count $net] > 1}]
    if {!$shared && $driver ne "" && ![is_port $driver] && ![is_tie [$driver getInst]]} {
      set inst [$driver getInst]
      if {![[sta::find_liberty_cell [[$inst getMaster] getName]] is_buffer]} {
        error "scan: $name is driven by [$inst getName], not by a tie"
      }
      set sink [$inst findITerm A]
      set net [$sink getNet]
      continue
    }
    if {$sink eq $bterm} {
      $bterm disconnect
      set index [string range $name 9 end-1]
      set port_side [odb::dbNet_create $block "scan_out_port_$index"]
      $bterm connect $port_side
      new_buffer "scan_out_buffer_$index" $chain_net $port_side {*}[pin_location $bterm]
    } else {
      $sink disconnect
      $sink connect $chain_net
    }
    return
  }
}

# STITCH
set report [open $back_dir/reports/scan_chains.tsv w]
puts $report "chain\tclock\tlength\tscan_in\tscan_out\tfirst\tlast\tfirst_gated\tlast_gated"
set total_wire 0.0
foreach item $chain_list {
  lassign $item index clock chain
  set in_name "scan_in\[$index\]"
  set out_name "scan_out\[$index\]"

  # scan_in: a buffer next to the pin
  set in_bterm [$block findBTerm $in_name]
  set in_net [port_net $in_name]
  if {[llength [$in_net getITerms]] > 0} { error "scan: $in_name already has loads" }
  # New names carry no brackets: sign-off's parasitics did not find "scan_in_buffer\[9\]".
  set chain_net [odb::dbNet_create $block "scan_in_buffered_$index"]
  new_buffer "scan_in_buffer_$index" $in_net $chain_net {*}[pin_location $in_bterm]

  set previous ""
  foreach inst $chain {
    [$inst findITerm SCD] connect $chain_net
    if {$previous ne ""} {
      lassign [centre [$previous getBBox]] xa ya
      lassign [centre [$inst getBBox]] xb yb
      set total_wire [expr {$total_wire + abs($xa - $xb) + abs($ya - $yb)}]
    }
    set chain_net [q_net $inst]
    set previous $inst
  }

  # scan_out: the RTL ties it low through buffers. Walk back from the pin through buffers
  # that serve it alone, and cut at the tie or at the first shared net.
  hook_output $out_name $chain_net
  puts $report [join [list $index $clock [llength $chain] $in_name $out_name \
    [[lindex $chain 0] getName] [[lindex $chain end] getName] \
    [expr {![ungated [lindex $chain 0]]}] [expr {![ungated [lindex $chain end]]}]] \t]
  puts [format "scan: chain %2d  %-8s %6d flops" $index $clock [llength $chain]]
}
close $report

# UNUSED TIES AND BUFFERS
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_tie $inst] && ![is_buffer [$inst getMaster]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [sink_count $net] > 0} { set loaded 1 }
    }
    if {$loaded} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      $iterm disconnect
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
    puts "scan: removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    incr removed
    set again 1
  }
}
puts "scan: $removed unused ties and buffers removed"
puts [format "scan: %d flops in %d chains, %.0f um between neighbours" \
  [llength $flops] [llength $chain_list] [expr {$total_wire / $dbu}]]

# LEGALIZE THE NEW BUFFERS
detailed_placement -max_displacement $legal_reach
check_placement -verbose
report_cell_counts $back_dir/reports/scan_cells.txt scan

write_db $back_dir/scan.odb
