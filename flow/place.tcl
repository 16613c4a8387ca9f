source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

read_liberty $cell_libs(slow)
read_liberty $sram_libs(slow)
read_db $build_dir/grid.odb
set have_sdc [file exists $sdc_file]
if {$have_sdc} {
  read_sdc $sdc_file
  # The kit's transition limit is 2.5 ns, and several of its gates come in one size only
  # (a221oi_1, nand3_1, nand4_1). Such a gate driving a long wire at 1.9 to 2.5 ns was the
  # worst path after repair, which neither upsized nor buffered it. A tighter limit in the
  # flow's session makes the electrical repair buffer those nets.
  set_max_transition [setting PNR_MAX_TRANSITION 1.0] [current_design]
} else {
  puts "WARNING: place: no $sdc_file; placement runs without timing"
}
source $rc_script
set_routing_layers -signal [join $signal_layers -]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set xc0 [$core xMin]
set yc0 [$core yMin]
set xc1 [$core xMax]
set yc1 [$core yMax]

# FLOORPLAN BY QUERY
# macros by row and pin edge, keep-out from the placement blockage
set keepout [lindex [$block getBlockages] 0]
set kbox [$keepout getBBox]
set keepout_box [list [$kbox xMin] [$kbox yMin] [$kbox xMax] [$kbox yMax]]
set macro_top(south) 0
set macro_bottom(north) $yc1
set macro_west(north) $xc1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  set row [expr {[$box yMin] > ($yc0 + $yc1) / 2 ? "north" : "south"}]
  if {$row eq "south"} {
    set macro_top(south) [expr {max($macro_top(south), [$box yMax])}]
  } else {
    set macro_bottom(north) [expr {min($macro_bottom(north), [$box yMin])}]
    set macro_west(north) [expr {min($macro_west(north), [$box xMin])}]
  }
  if {[$inst getOrient] eq "R90"} {
    lappend west_edges($row) [$box xMax]
  } else {
    lappend east_edges($row) [$box xMin]
  }
}
foreach row {north south} {
  set channels($row) {}
  foreach x0 [lsort -integer $west_edges($row)] x1 [lsort -integer $east_edges($row)] {
    lappend channels($row) [list $x0 $x1]
  }
}
set band_lo $macro_top(south)
set band_hi $macro_bottom(north)

# CELLS THAT REPAIR MAY NOT USE
# The clock gates belong to their wrappers, and sighold is a bus keeper.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# TIES
# Synthesis gives one tie cell of each kind per module. Their loads (mostly the reset pins of
# registers without a reset: the kit's flops all have one) are set aside for global placement
# and tied again after it by one tie cell for each group of at most eight neighbouring loads,
# the cells' fanout limit. A net that also reaches a port keeps its tie cell.
set tie_ports {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
foreach {tie_master tie_port} $tie_ports { set tie_loads($tie_master) {} }
set ties_removed 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $tie_ports $master_name]} continue
  set net [[$inst findITerm [dict get $tie_ports $master_name]] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  foreach load [$net getITerms] {
    if {[$load getInst] eq $inst} continue
    lappend tie_loads($master_name) $load
    $load disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr ties_removed
}
puts "place: $ties_removed tie cells removed; [llength $tie_loads(sg13g2_tiehi)] high and\
  [llength $tie_loads(sg13g2_tielo)] low loads set aside"

# REGION OF EACH INSTANCE
# The plan's regions: north channel k (banks 4k and 4k+1), south channel k (banks 4k+2 and
# 4k+3, crossbar group k, out lanes 4k to 4k+3), the north-west corner (trackers and packers
# of inputs 0 to 3), the band (read sides, in one column for each channel pair) and the
# control island at the band's east end.
proc bank_channel {bank} {
  set k [expr {$bank / 4}]
  return [expr {$bank % 4 < 2 ? "north_$k" : "south_$k"}]
}
proc region_of {name} {
  if {[regexp {^g_slice\[(\d+)\]\.u_slice\.g_input\[(\d+)\]\.u_(tracker|packer)\.} $name -> bank input unit]} {
    if {2 * $bank + $input < 4} { return corner }
    return [bank_channel $bank]
  }
  if {[regexp {^g_slice\[(\d+)\]\.u_slice\.g_input\[\d+\]\.u_read\.} $name -> bank]} {
    return band_[expr {$bank / 4}]
  }
  if {[regexp {^g_slice\[(\d+)\]\.u_slice\.} $name -> bank]} {
    return [bank_channel $bank]
  }
  if {[regexp {^g_xbar\[(\d+)\]\.} $name -> group]} {
    return south_$group
  }
  if {[regexp {^g_out\[(\d+)\]\.} $name -> output]} {
    return south_[expr {$output / 4}]
  }
  return control
}
set region_names {corner control}
for {set k 0} {$k < 4} {incr k} {
  lappend region_names north_$k south_$k band_$k
}
foreach region $region_names {
  set members($region) {}
  set area($region) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set region [region_of [plain_name [$inst getName]]]
  set intended($inst) $region
  lappend members($region) $inst
  incr area($region) [expr {[$master getWidth] * [$master getHeight]}]
}
# The tie cells to come count for the region of their loads, one for every eight.
foreach {tie_master tie_port} $tie_ports {
  set tie_area [expr {[[$db findMaster $tie_master] getWidth] * [[$db findMaster $tie_master] getHeight]}]
  foreach region $region_names { set tie_count($region) 0 }
  foreach load $tie_loads($tie_master) { incr tie_count([region_of [plain_name [[$load getInst] getName]]]) }
  foreach region $region_names {
    incr area($region) [expr {(($tie_count($region) + 7) / 8) * $tie_area}]
  }
}

# ROW CAPACITY
set row_list {}
foreach row [$block getRows] {
  set r [$row getBBox]
  lappend row_list [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]]
}
proc row_capacity {boxes} {
  global row_list
  set capacity 0
  foreach r $row_list {
    lassign $r rx0 ry0 rx1 ry1
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$ry1 <= $y0 || $ry0 >= $y1} continue
      set width [expr {min($x1, $rx1) - max($x0, $rx0)}]
      if {$width > 0} { incr capacity [expr {$width * (min($y1, $ry1) - max($y0, $ry0))}] }
    }
  }
  return $capacity
}

# REGION BOXES
# The channels run between the macros' pin edges over the macros' height; the corner lies
# west of the north row, above the keep-out; the control island takes the band's east end,
# as wide as its cells need at the plan's fill; the rest of the band is cut into one column
# for each channel pair, between the south channels' middles, less the keep-out.
proc minus_keepout {box} {
  global keepout_box
  lassign $box x0 y0 x1 y1
  lassign $keepout_box kx0 ky0 kx1 ky1
  if {$x1 <= $kx0 || $x0 >= $kx1 || $y1 <= $ky0 || $y0 >= $ky1} { return [list $box] }
  set pieces {}
  if {$y0 < $ky0} { lappend pieces [list $x0 $y0 $x1 $ky0] }
  if {$y1 > $ky1} { lappend pieces [list $x0 $ky1 $x1 $y1] }
  if {$x1 > $kx1} { lappend pieces [list $kx1 [expr {max($y0, $ky0)}] $x1 [expr {min($y1, $ky1)}]] }
  return $pieces
}
set boxes(corner) [list [list $xc0 [lindex $keepout_box 3] $macro_west(north) $yc1]]
set band_h [expr {$band_hi - $band_lo}]
set control_w [expr {int(ceil($area(control) / $region_fill / $band_h / 480.0)) * 480}]
set control_x0 [expr {$xc1 - $control_w}]
set boxes(control) [list [list $control_x0 $band_lo $xc1 $band_hi]]
set centres {}
foreach channel $channels(south) { lappend centres [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}] }
for {set k 0} {$k < 4} {incr k} {
  lassign [lindex $channels(north) $k] x0 x1
  set boxes(north_$k) [list [list $x0 $macro_bottom(north) $x1 $yc1]]
  lassign [lindex $channels(south) $k] x0 x1
  set boxes(south_$k) [list [list $x0 $yc0 $x1 $macro_top(south)]]
  set cx0 [expr {$k == 0 ? $xc0 : ([lindex $centres [expr {$k - 1}]] + [lindex $centres $k]) / 2 / 480 * 480}]
  set cx1 [expr {$k == 3 ? $control_x0 : ([lindex $centres $k] + [lindex $centres [expr {$k + 1}]]) / 2 / 480 * 480}]
  set boxes(band_$k) [minus_keepout [list $cx0 $band_lo $cx1 $band_hi]]
  set column_x($k) [list $cx0 $cx1]
}

# GUIDE BOXES
# The plan's regions guide the placement without fences. Exclusive fences sized at the
# average fill left no rows for the buffers that repair adds (legalization failed with
# DPL-0017, and the back end moved cells up to 2.5 mm to leave them), so the units are placed
# by their connections to their pins and macros, at one target density over the core. The
# boxes give the region table: the cells that lie in each box, their density, and how many
# of the cells that the plan gives the region lie outside it.
set planned [open $build_dir/reports/regions_planned.txt w]
foreach region $region_names {
  set capacity [row_capacity $boxes($region)]
  set fill [expr {$capacity > 0 ? double($area($region)) / $capacity : 1e9}]
  puts $planned [format "%-16s cells %6d area %10.0f um2 rows %10.0f um2 fill %6.1f%%" $region \
    [llength $members($region)] [expr {$area($region) / 1e6}] [expr {$capacity / 1e6}] [expr {100 * $fill}]]
}
set total_area 0
foreach region $region_names { set total_area [expr {$total_area + $area($region)}] }
set total_rows [row_capacity [list [list $xc0 $yc0 $xc1 $yc1]]]
puts $planned [format "all cells fill %.1f%% of the rows" [expr {100.0 * $total_area / $total_rows}]]
close $planned
puts [read [open $build_dir/reports/regions_planned.txt]]

# REGION TABLE
# Each cell is listed with the region that the plan gives it; a cell that placement added
# (tie, port, repair and tree buffers) with none.
proc write_region_table {file} {
  global block region_names boxes intended
  set stream [open $file w]
  puts $stream "region\tbox\tx0\ty0\tx1\ty1"
  foreach region $region_names {
    foreach box $boxes($region) { puts $stream "guide\t$region\t[join $box \t]" }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    puts $stream "row\t[$row getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
  set die [$block getDieArea]
  puts $stream "die\t-\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $stream "keepout\t-\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $stream "macro\t[plain_name [$inst getName]]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    if {[info exists intended($inst)]} {
      set region $intended($inst)
    } else {
      set region -
    }
    set box [$inst getBBox]
    puts $stream "cell\t$region\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
  close $stream
}

# NETS OF MORE THAN 1,000 LOADS
# The clock, the core reset and the scan enable get their trees later. Resizing any cell on
# such a net makes repair re-estimate the whole net (it stalled for over 15 minutes at 130,000
# cells), and the placer's timing mode repairs them too. Their loads are set aside while the
# placer and the first repair run, and joined again before each database is written.
proc set_aside_big_nets {} {
  global block set_aside
  set set_aside {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] <= 1000} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lappend set_aside [list $iterm $net]
      $iterm disconnect
      incr loads
    }
    puts "place: [plain_name [$net getName]]: $loads loads set aside"
  }
}
proc join_big_nets {} {
  global set_aside
  foreach pair $set_aside {
    lassign $pair iterm net
    $iterm connect $net
  }
  set set_aside {}
}

# TIES AGAIN
# Loads are grouped by 40 um squares, and within a square in order of x by eights; each group
# gets a tie cell at its centre, in the region of its first load.
proc tie_again {} {
  global block db tie_ports tie_loads intended
  set made 0
  foreach {tie_master tie_port} $tie_ports {
    set master [$db findMaster $tie_master]
    set squares [dict create]
    foreach load $tie_loads($tie_master) {
      set box [[$load getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend squares "[expr {$x / 40000}],[expr {$y / 40000}]" [list $x $y $load]
    }
    dict for {square entries} $squares {
      set entries [lsort -integer -index 0 $entries]
      for {set first 0} {$first < [llength $entries]} {incr first 8} {
        set group [lrange $entries $first [expr {$first + 7}]]
        set name "tie_[string range $tie_master 8 end]_$made"
        set inst [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$inst findITerm $tie_port] connect $net
        set sx 0
        set sy 0
        foreach entry $group {
          lassign $entry x y load
          $load connect $net
          incr sx $x
          incr sy $y
        }
        set n [llength $group]
        $inst setLocation [expr {$sx / $n}] [expr {$sy / $n}]
        $inst setPlacementStatus PLACED
        set intended($inst) [region_of [plain_name [[[lindex $group 0 2] getInst] getName]]]
        incr made
      }
    }
  }
  return $made
}

# FENCES (off unless PNR_CORNER_FENCE=1 or PNR_READ_FENCE=1)
# The corner north of the keep-out is a pocket: the keep-out blocks every layer below it, and
# the first north macro leaves only Metal5 (and Metal4 between its pins' rows) to cross.
# Unfenced, the placer fills it with the corner inputs' read sides too. With
# PNR_CORNER_FENCE=1 an exclusive region holds the trackers and packers of inputs 0 to 3,
# whose pins lie above it, and nothing else. The trial (runs/placement_corner_fence.rst) met
# setup but raised the global-route overflow from 11,097 to 17,505, so the flow leaves it off.
# Unfenced, the placer also puts the south banks' read sides in the south channels, from where
# their words cross the macro pairs to the other channels' crossbar groups. With
# PNR_READ_FENCE=1 an exclusive region at the bottom of each band column holds the read sides
# of the column's south banks, sized for them at 55%, as the plan's band does.
# Cells that placement adds inside a fence's box join it before each legalization.
set fence_list {}
proc add_fence {name box members reach_edges} {
  global block fence_list
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  lappend fence_list [list $name $box $reach_edges]
}
if {[setting PNR_CORNER_FENCE 0]} {
  add_fence corner [lindex $boxes(corner) 0] $members(corner) 1
}
if {[setting PNR_READ_FENCE 0]} {
  set row_dbu [expr {round($row_height * $dbu)}]
  for {set k 0} {$k < 4} {incr k} {
    set readers {}
    set reader_area 0
    foreach inst $members(band_$k) {
      if {![regexp {^g_slice\[(\d+)\]\.} [plain_name [$inst getName]] -> bank] || $bank % 4 < 2} continue
      lappend readers $inst
      incr reader_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    lassign $column_x($k) cx0 cx1
    set height [expr {int(ceil($reader_area / 0.55 / ($cx1 - $cx0) / $row_dbu)) * $row_dbu}]
    add_fence read_south_$k [list $cx0 $band_lo $cx1 [expr {$band_lo + $height}]] $readers 0
    puts "place: read_south_$k holds [llength $readers] cells, [expr {$height / 1e3}] um of the band"
  }
}
proc join_fences {} {
  global block fence_list
  set joined 0
  set die [$block getDieArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [$inst getGroup] ne "NULL"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $fence_list {
      lassign $fence name fence_box reach_edges
      lassign $fence_box x0 y0 x1 y1
      # The corner's box reaches beyond the die's west and north edges, so that the port
      # buffers of its pins, put on the pins at the die's edge, join too.
      if {$reach_edges} {
        set x0 [expr {[$die xMin] - 100000}]
        set y1 [expr {[$die yMax] + 100000}]
      }
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        [$block findGroup $name] addInst $inst
        incr joined
        break
      }
    }
  }
  return $joined
}
set corner_region [expr {[llength $fence_list] > 0 ? "fenced" : ""}]

# Cells on the keep-out (left there by the placer while its blockage is lifted, or put there
# by repair on a net that crosses it) move to its nearer free edge, east or south, so that
# legalization finds them rows outside the corner fence.
proc off_keepout {} {
  global block keepout_box corner_region
  if {$corner_region eq ""} { return 0 }
  lassign $keepout_box kx0 ky0 kx1 ky1
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [$inst getGroup] ne "NULL"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $kx0 || $x >= $kx1 || $y < $ky0 || $y >= $ky1} continue
    if {$kx1 - $x < $y - $ky0} {
      $inst setLocation $kx1 [$box yMin]
    } else {
      $inst setLocation [$box xMin] [expr {$ky0 - [$box getDY]}]
    }
    incr moved
  }
  return $moved
}

# SRAM OUTPUT REGISTERS AT THE PIN EDGE
# Each A_DOUT pin drives one register (sram_bank's dout_q). The register is put beside its pin,
# just outside the macro's halo in the channel, and held there through global placement; the
# legalization after it moves it at most to a free site nearby. Placed freely, a register lay far
# enough from its pin that A_DOUT[61] of bank 10 drove 76 fF against the macro's 64 fF limit
# (runs/back_outline.rst); beside the pin, the read path from the macro's clock also ends there.
set halo_dbu [expr {round($macro_halo_x * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set pin_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set mbox [$inst getBBox]
  set pins_east [expr {[$inst getOrient] eq "R90"}]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match {A_DOUT\[*\]} $pin_name]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "place: [$inst getName]/$pin_name is on no net" }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "INPUT"} { lappend loads $load }
    }
    set register [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || [[$register getMaster] findMTerm CLK] eq "NULL"} {
      error "place: [$inst getName]/$pin_name drives [llength $loads] loads, not one register"
    }
    set pbox [$iterm getBBox]
    set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
    set width [[$register getMaster] getWidth]
    if {$pins_east} {
      set x [expr {[$mbox xMax] + $halo_dbu}]
    } else {
      set x [expr {[$mbox xMin] - $halo_dbu - $width}]
    }
    set y [expr {$yc0 + (($py - $yc0) / $row_dbu) * $row_dbu}]
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lappend pin_registers $register
  }
}
puts "place: [llength $pin_registers] SRAM output registers held at their pins"

# GLOBAL PLACEMENT
# At one target density over the core. PNR_GPL_TIMING=1 makes it timing-driven.
set start [clock seconds]
set_aside_big_nets
set gpl_args [list -density $place_density -pad_left 1 -pad_right 1]
if {$have_sdc && [setting PNR_GPL_TIMING 0]} { lappend gpl_args -timing_driven }
if {[setting PNR_GPL_ROUTABILITY 1]} { lappend gpl_args -routability_driven }
# The placer counts a placement blockage as fixed area inside every fence, which makes a
# fence's free area negative and the placement diverge (GPL-0305). The keep-out has no rows,
# so its blockage is lifted for global placement alone and put back after it.
if {$corner_region ne ""} { odb::dbBlockage_destroy $keepout }
global_placement {*}$gpl_args
foreach register $pin_registers { $register setPlacementStatus PLACED }
if {$corner_region ne ""} {
  set keepout [odb::dbBlockage_create $block {*}$keepout_box]
  puts "place: [off_keepout] cells moved off the keep-out"
}
puts "place: [tie_again] tie cells placed"
puts "place: [join_fences] cells joined the fences"
join_big_nets
# supply pins of the new tie cells
global_connect
set time_global [expr {[clock seconds] - $start}]
write_db $build_dir/place_global.odb
# CI stops here: the flow's checks in CI need global placement only.
if {[info exists ::env(PNR_STOP)] && $::env(PNR_STOP) eq "global"} {
  exit
}

# PORT BUFFERS, ELECTRICAL REPAIR
set start [clock seconds]
estimate_parasitics -placement
buffer_ports
set_aside_big_nets
repair_design -verbose
join_big_nets
# SCAN ENABLE OF THE REGISTER PORT
# In mode shift scan_en counts from clk with its 4.2 ns budget (constraints/common.sdc) and
# reaches the register port's reg_clk registers and clock gates under the 8.333 ns crossing bound,
# so the delay from the pin to their scan enables sets that crossing's slack. In the repair's tree
# of scan_en they sat 12 buffers (6.5 ns at slow) from the pin (release 1.3). They get a tree of
# their own: its root beside the pin on the port's own net, its loads cut by location into groups
# of at most 7 within 200 um, each group driven by a buffer at its centre, and those buffers cut
# the same way until the root drives at most 7. The clock domain of a load is the clock port found
# back from its cell's CLK pin through buffers, inverters and clock gates.
proc clock_port_behind {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Loads as {x y iterm}, halved along the longer side of their box until each part has at most
# limit loads within reach (width plus height).
proc cut_groups {loads reach_dbu limit} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $limit && $width + $height <= $reach_dbu} { return [list $loads] }
  set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $loads] / 2}]
  return [concat [cut_groups [lrange $loads 0 [expr {$half - 1}]] $reach_dbu $limit] \
    [cut_groups [lrange $loads $half end] $reach_dbu $limit]]
}
proc scan_enable_branch {port clock} {
  global block db dbu
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "place: no port $port" }
  set port_net [$bterm getNet]
  # The loads: scan enables behind the port's buffers whose cell is clocked from the clock port.
  set loads {}
  set nets [list $port_net]
  set seen 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [sta::find_liberty_cell [$master getName]]
      if {$cell ne "" && [$cell is_buffer]} {
        lappend nets [[$inst findITerm X] getNet]
        continue
      }
      incr seen
      set clock_iterm [$inst findITerm CLK]
      if {$clock_iterm eq "NULL" || [clock_port_behind $clock_iterm] ne $clock} continue
      lappend loads [list {*}[inst_xy $inst] $iterm]
    }
  }
  if {[llength $loads] == 0} { error "place: no $port load clocked by $clock among $seen" }
  set reach_dbu [expr {int([setting PNR_SCAN_ENABLE_REACH 200] * $dbu)}]
  set level 0
  set count 0
  while {1} {
    set master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
    set groups [cut_groups $loads $reach_dbu 7]
    set next {}
    foreach group $groups {
      set xs [lmap load $group {lindex $load 0}]
      set ys [lmap load $group {lindex $load 1}]
      set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
      set name ${port}_${clock}_buffer_$count
      incr count
      set buffer [odb::dbInst_create $block $master $name]
      set group_net [odb::dbNet_create $block ${name}_net]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $group_net
      }
      [$buffer findITerm X] connect $group_net
      lappend next [list $x $y [$buffer findITerm A]]
    }
    set loads $next
    incr level
    if {[llength $loads] <= 7} break
    # Above the first level the groups span the whole tree.
    set reach_dbu [expr {1 << 30}]
  }
  # The root, beside the pin, drives the top groups.
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] ${port}_${clock}_root]
  set root_net [odb::dbNet_create $block ${port}_${clock}_root_net]
  $root setLocation [expr {[$pin_box xMin] - 20 * $dbu}] [$pin_box yMin]
  $root setPlacementStatus PLACED
  foreach load $loads {
    [lindex $load 2] connect $root_net
  }
  [$root findITerm X] connect $root_net
  [$root findITerm A] connect $port_net
  return [list $seen [expr {$count + 1}] $level]
}
lassign [scan_enable_branch scan_en reg_clk] seen added levels
puts "place: scan_en: $added buffers in $levels levels below its root for its reg_clk loads (of $seen loads)"

# Second pass: the set-aside nets, with nothing else left to resize, get their buffer trees;
# the clock's is left to the tree stage. Repair skips a net held constant by case analysis,
# so the test controls are free for this pass.
if {$have_sdc} { unset_case_analysis [get_ports {scan_en test_mode}] }
repair_design -verbose
if {$have_sdc} { set_case_analysis 0 [get_ports {scan_en test_mode}] }
puts "place: [join_fences] cells joined the fences"
puts "place: [off_keepout] cells moved off the keep-out"
set time_repair [expr {[clock seconds] - $start}]

# DETAILED PLACEMENT, TIMING REPAIR
set start [clock seconds]
# 300 um either way; a wider search stalled for over 20 minutes at 140,000 cells.
detailed_placement -max_displacement {300 300}
set time_detail [expr {[clock seconds] - $start}]
set start [clock seconds]
if {$have_sdc} {
  estimate_parasitics -placement
  puts "place: before timing repair WNS [sta::worst_slack -max] ns, TNS [sta::total_negative_slack -max] ns"
  report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $build_dir/reports/place_setup_path_before.txt
  if {[setting PNR_REPAIR_TIMING 1]} {
    repair_timing -setup -setup_margin [setting PNR_SETUP_MARGIN 0.05] -repair_tns 100 -verbose
    puts "place: [join_fences] cells joined the fences"
    puts "place: [off_keepout] cells moved off the keep-out"
    detailed_placement -max_displacement {300 300}
  }
}
optimize_mirroring
check_placement -verbose
# supply pins of the port, repair and tree buffers
global_connect
set time_timing [expr {[clock seconds] - $start}]

write_db $build_dir/place.odb
write_region_table $build_dir/reports/regions.tsv

# REPORTS
estimate_parasitics -placement
set report [open $build_dir/reports/place.txt w]
puts $report "time_global_s $time_global"
puts $report "time_repair_s $time_repair"
puts $report "time_detail_s $time_detail"
puts $report "time_timing_s $time_timing"
if {$have_sdc} {
  puts $report "wns_ns [sta::worst_slack -max]"
  puts $report "tns_ns [sta::total_negative_slack -max]"
}
close $report
if {$have_sdc} {
  report_checks -path_delay max -group_path_count 5 -format end > $build_dir/reports/place_setup_ends.txt
  report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $build_dir/reports/place_setup_path.txt
  report_wns > $build_dir/reports/place_wns.txt
  report_tns > $build_dir/reports/place_tns.txt
}
report_design_area > $build_dir/reports/place_area.txt

# CONGESTION
# Global route of every net on the placement; the routes are not kept. Five rip-up rounds:
# with the default 50 the congested placement held the router for over 30 minutes.
# The clock net (over 10,000 loads before its tree) saturated the router's edge usage
# counter (GRT-0228); its loads are set aside for this route.
route_adjustments
set start [clock seconds]
set_aside_big_nets
global_route -congestion_report_file $build_dir/reports/congestion.rpt -congestion_iterations 5 \
  -allow_congestion -verbose
join_big_nets
set report [open $build_dir/reports/place.txt a]
puts $report "time_congestion_s [expr {[clock seconds] - $start}]"
close $report

# STATIC DROP ON THE PLACED CELLS
set text [static_drop $block $build_dir/reports/place]
set report [open $build_dir/reports/place.txt a]
puts -nonewline $report $text
close $report
