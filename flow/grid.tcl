source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set xc0 [expr {[$core xMin] / double($dbu)}]
set yc0 [expr {[$core yMin] / double($dbu)}]

# SUPPLY NETS
# VDDARRAY! of the SRAM joins VDD: the kit gives both 1.2 V.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 pairs repeat a whole number of times per third of the die, with VDD 20 um west
# and VSS 20 um east of each tap centre, so that every tap lies over a pair. No strap may
# straddle the keep-out's east edge: pdngen drops a strap where it meets the keep-out, and
# the rows beside the keep-out would then reach no strap for over 100 um. The densest
# pattern, from the configured count down, that clears the edge by 2 um is taken.
set keepout_x1 [expr {[[[lindex [$block getBlockages] 0] getBBox] xMax] / double($dbu)}]
proc clears_keepout {pairs} {
  global die_w tap_offset tm1_width keepout_x1
  set pitch [expr {$die_w / 3.0 / $pairs}]
  set vdd [expr {$die_w / 6.0 - $tap_offset}]
  for {set k -$pairs} {$k <= 3 * $pairs} {incr k} {
    foreach centre [list [expr {$vdd + $k * $pitch}] [expr {$vdd + $k * $pitch + 2 * $tap_offset}]] {
      if {abs($centre - $keepout_x1) < $tm1_width / 2.0 + 2.0} { return 0 }
    }
  }
  return 1
}
set pairs $tm1_pairs_per_third
while {$pairs > 3 && ![clears_keepout $pairs]} { incr pairs -1 }
if {![clears_keepout $pairs]} { error "grid: no TopMetal1 pattern clears the keep-out's east edge" }
# pdngen wants the pitch on the manufacturing grid
set tm1_pitch [expr {round($die_w / 3.0 / $pairs / 0.005) * 0.005}]
set tm1_spacing [expr {2 * $tap_offset - $tm1_width}]
# pdngen counts the offset to the first strap's centre
set first_vdd [expr {$die_w / 6.0 - $tap_offset}]
set tm1_offset [expr {round(fmod($first_vdd - $xc0, $tm1_pitch) / 0.005) * 0.005}]
# TopMetal2 pairs fill the height between the taps, clear of them by tm2_tap_gap at both
# edges: a pattern that ran to the edge would touch the other net's taps. The pitch shrinks
# from the configured one until a whole number of pairs fits, so the outer straps lie at the
# gap: VDD nearest the south edge, VSS nearest the north edge.
set tm2_clear [expr {$tap_depth + $tm2_tap_gap}]
set tm2_span [expr {$die_h - 2 * $tm2_clear - $tm2_width}]
set tm2_pairs [expr {int(ceil(($tm2_span / ($tm2_pitch / 2.0) + 1) / 2.0))}]
set tm2_pitch [expr {floor($tm2_span / ($tm2_pairs - 0.5) / 0.01) * 0.01}]
set tm2_spacing [expr {$tm2_pitch / 2.0 - $tm2_width}]
set tm2_offset [expr {round(($tm2_clear + $tm2_width / 2.0 - $yc0) / 0.005) * 0.005}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
  -pitch $tm1_pitch -offset $tm1_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing \
  -pitch $tm2_pitch -offset $tm2_offset -number_of_straps $tm2_pairs -starts_with POWER
# A stack as wide as the strap would put a Metal2 to Metal4 bar across every vertical track
# under the strap at each rail, so the stacks are cut to a few columns at the strap's centre.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRIDS
# Metal5 straps lie on the turned macro's Metal4 supply pins, which run east-west: VDD
# (VDD! near the pin edge, VDDARRAY! over the array) and VSS lines 11.24 um apart, at an
# offset that shifts by 8.835 um at the macro's middle, so each half has its own set.
# The pin lines are symmetric about the middle, so one set of offsets fits R90 and R270.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
set sram_half_straps [expr {int(floor(360.0 / $sram_strap_pitch)) + 1}]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -spacing [expr {5.62 - $sram_strap_width}] \
  -pitch $sram_strap_pitch -offset [expr {5.665 - $sram_strap_width / 2.0}] \
  -number_of_straps $sram_half_straps -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -spacing [expr {5.62 - $sram_strap_width}] \
  -pitch $sram_strap_pitch -offset [expr {784.48 - 11.285 - ($sram_half_straps - 1) * $sram_strap_pitch - $sram_strap_width / 2.0}] \
  -number_of_straps $sram_half_straps -starts_with GROUND
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# TOPVIA1 WHERE A RAIL STACK MEETS AN SRAM STRAP
# Beside a macro's east and west edges a Metal1 rail can end under a TopMetal1 strap that an
# SRAM grid's Metal5 strap of the same net also meets. The core grid's stack there has a
# TopVia1 array of its own, on another cut grid, over or beside the SRAM strap's array: the
# cuts overlap or lie closer than the TopVia1 spacing. Where the smaller array's cuts lie on
# a Metal5 strap of its net, that strap joins TopMetal1 through its own array and the smaller
# array is removed. Any other such pair stops the stage.
set m5 [$tech findLayer Metal5]
set tm1 [$tech findLayer TopMetal1]
set tv1 [$tech findLayer TopVia1]
set tv1_spacing [$tv1 getSpacing]
# the cuts' extent of a via box, in database units
proc cut_extent {box} {
  global tv1
  lassign [$box getViaXY] vx vy
  set extent {}
  foreach cut [[$box getBlockVia] getBoxes] {
    if {[$cut getTechLayer] ne $tv1} continue
    set rect [list [expr {$vx + [$cut xMin]}] [expr {$vy + [$cut yMin]}] [expr {$vx + [$cut xMax]}] [expr {$vy + [$cut yMax]}]]
    if {$extent eq ""} {
      set extent $rect
    } else {
      set extent [list [expr {min([lindex $extent 0], [lindex $rect 0])}] [expr {min([lindex $extent 1], [lindex $rect 1])}] \
        [expr {max([lindex $extent 2], [lindex $rect 2])}] [expr {max([lindex $extent 3], [lindex $rect 3])}]]
    }
  }
  return $extent
}
set tv1_removed 0
set tv1_conflicts 0
foreach net_name {VDD VSS} {
  set tv1_boxes {}
  set m5_boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        if {[$via getBottomLayer] eq $m5 && [$via getTopLayer] eq $tm1} {
          set extent [cut_extent $box]
          set area [expr {([lindex $extent 2] - [lindex $extent 0]) * double([lindex $extent 3] - [lindex $extent 1])}]
          lappend tv1_boxes [list $area $box $extent]
        }
      } elseif {[$box getTechLayer] eq $m5} {
        lappend m5_boxes $box
      }
    }
  }
  set kept {}
  foreach entry [lsort -real -decreasing -index 0 $tv1_boxes] {
    lassign $entry area box extent
    lassign $extent x0 y0 x1 y1
    set near 0
    foreach other $kept {
      lassign $other ox0 oy0 ox1 oy1
      if {$x0 < $ox1 + $tv1_spacing && $x1 > $ox0 - $tv1_spacing && $y0 < $oy1 + $tv1_spacing && $y1 > $oy0 - $tv1_spacing} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend kept $extent
      continue
    }
    set covered 0
    foreach strap $m5_boxes {
      if {[$strap xMin] <= $x0 && [$strap xMax] >= $x1 && [$strap yMin] <= $y0 && [$strap yMax] >= $y1} {
        set covered 1
        break
      }
    }
    if {$covered} {
      odb::dbSBox_destroy $box
      incr tv1_removed
    } else {
      puts "grid: TopVia1 array of $net_name at ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}]) lies by another array off every Metal5 strap"
      incr tv1_conflicts
    }
  }
}
puts "grid: $tv1_removed TopVia1 arrays of rail stacks removed beside SRAM strap arrays"
if {$tv1_conflicts > 0} {
  error "grid: $tv1_conflicts TopVia1 arrays lie by another array of their net off every Metal5 strap"
}

# TAPS
# Each rail enters only here: a TopMetal2 pin at the edge. A TopMetal2 finger as wide as the
# tap runs from it to the nearest TopMetal2 strap of its net, through a gap cut in the other
# net's strap on the way, and a TopVia2 array joins tap and finger to the TopMetal1 strap
# below them. TopMetal1 reaches the die's edge so that the taps overlap it; the pins that
# pdngen makes there are removed.
proc via_array {rule_name width height} {
  global block tech dbu
  set name [format "%s_%dx%d" $rule_name [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
  set via [$block findVia $name]
  if {$via ne "NULL"} { return $via }
  set rule [$tech findViaGenerateRule $rule_name]
  set layers {}
  for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
    set layer_rule [$rule getViaLayerRule $i]
    set layer [$layer_rule getLayer]
    if {[$layer getType] eq "CUT"} {
      set cut_rect [$layer_rule getRect]
      set cut_size [expr {[$cut_rect xMax] - [$cut_rect xMin]}]
      set cut_pitch [lindex [$layer_rule getSpacing] 0]
      set cut_layer $layer
    } else {
      lappend layers $layer [lindex [$layer_rule getEnclosure] 0]
    }
  }
  lassign $layers bottom bottom_enclosure top top_enclosure
  set enclosure [expr {max($bottom_enclosure, $top_enclosure)}]
  set columns [expr {int((round($width * $dbu) - 2 * $enclosure - $cut_size) / $cut_pitch) + 1}]
  set rows [expr {int((round($height * $dbu) - 2 * $enclosure - $cut_size) / $cut_pitch) + 1}]
  set params [odb::dbViaParams]
  $params setBottomLayer $bottom
  $params setCutLayer $cut_layer
  $params setTopLayer $top
  $params setXCutSize $cut_size
  $params setYCutSize $cut_size
  $params setXCutSpacing [expr {$cut_pitch - $cut_size}]
  $params setYCutSpacing [expr {$cut_pitch - $cut_size}]
  $params setXBottomEnclosure $bottom_enclosure
  $params setYBottomEnclosure $bottom_enclosure
  $params setXTopEnclosure $top_enclosure
  $params setYTopEnclosure $top_enclosure
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule $rule
  $via setViaParams $params
  return $via
}

set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set tm2_via_gap [expr {round(2.0 * $dbu)}]
# the net's TopMetal2 straps from pdngen
proc tm2_straps {net_name} {
  global block tm2 tap_wire
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    if {[info exists tap_wire($net_name)] && $swire eq $tap_wire($net_name)} continue
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tm2} { lappend boxes $box }
    }
  }
  return $boxes
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  $net setSpecial
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set tap_wire($net_name) [odb::dbSWire_create $net ROUTED]
  set tap_bterm($net_name) $bterm
}
set taps {}
foreach {edge centres} [list north $tap_centres_north south $tap_centres_south] {
  foreach fraction $centres {
    foreach net_name {VDD VSS} side {-1 1} {
      set x [expr {$fraction * $die_w + $side * $tap_offset}]
      set x0 [expr {round(($x - $tap_width / 2.0) * $dbu)}]
      set x1 [expr {round(($x + $tap_width / 2.0) * $dbu)}]
      if {$edge eq "north"} {
        set y0 [expr {[$die yMax] - round($tap_depth * $dbu)}]
        set y1 [$die yMax]
      } else {
        set y0 0
        set y1 [expr {round($tap_depth * $dbu)}]
      }
      odb::dbSBox_create $tap_wire($net_name) $tm2 $x0 $y0 $x1 $y1 STRIPE
      set pin [odb::dbBPin_create $tap_bterm($net_name)]
      odb::dbBox_create $pin $tm2 $x0 $y0 $x1 $y1
      $pin setPlacementStatus FIRM

      # finger to the nearest TopMetal2 strap of the net
      set strap ""
      foreach box [tm2_straps $net_name] {
        if {[$box xMin] > $x0 || [$box xMax] < $x1} continue
        set distance [expr {$edge eq "north" ? $y0 - [$box yMax] : [$box yMin] - $y1}]
        if {$distance < 0} continue
        if {$strap eq "" || $distance < $strap_distance} {
          set strap $box
          set strap_distance $distance
        }
      }
      if {$strap eq ""} {
        error "grid: no TopMetal2 strap of $net_name spans the $edge tap at x = [format %.1f $x]"
      }
      if {$edge eq "north"} {
        set fy0 [$strap yMin]
        set fy1 $y0
        set via_y0 [expr {[$strap yMax] + $tm2_via_gap}]
        set via_y1 $y1
      } else {
        set fy0 $y1
        set fy1 [$strap yMax]
        set via_y0 $y0
        set via_y1 [expr {[$strap yMin] - $tm2_via_gap}]
      }
      odb::dbSBox_create $tap_wire($net_name) $tm2 $x0 $fy0 $x1 $fy1 STRIPE
      set gap [expr {round($tm2_tap_gap * $dbu)}]
      set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
      foreach box [tm2_straps $other] {
        if {[$box yMax] <= $fy0 || [$box yMin] >= $fy1 || [$box xMax] <= $x0 - $gap || [$box xMin] >= $x1 + $gap} continue
        set swire [$box getSWire]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
        odb::dbSBox_destroy $box
        if {$x0 - $gap > $bx0} { odb::dbSBox_create $swire $tm2 $bx0 $by0 [expr {$x0 - $gap}] $by1 STRIPE }
        if {$x1 + $gap < $bx1} { odb::dbSBox_create $swire $tm2 [expr {$x1 + $gap}] $by0 $bx1 $by1 STRIPE }
      }

      # TopVia2 where tap and finger overlap the net's TopMetal1 strap, short of the strap's own array
      set joined 0
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $tm1} continue
          set ox0 [expr {max($x0, [$box xMin])}]
          set ox1 [expr {min($x1, [$box xMax])}]
          set oy0 [expr {max($via_y0, [$box yMin])}]
          set oy1 [expr {min($via_y1, [$box yMax])}]
          if {$ox1 - $ox0 < 2000 || $oy1 - $oy0 < 2000} continue
          set via [via_array viagen67 [expr {($ox1 - $ox0) / double($dbu)}] [expr {($oy1 - $oy0) / double($dbu)}]]
          odb::dbSBox_create $tap_wire($net_name) $via [expr {($ox0 + $ox1) / 2}] [expr {($oy0 + $oy1) / 2}] STRIPE
          incr joined
        }
      }
      if {!$joined} {
        error "grid: the $net_name tap at x = [format %.1f $x] on the $edge edge lies over no TopMetal1 strap"
      }
      lappend taps [list $net_name $edge [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
  }
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# SUPPLY NOTCHES ON METAL5, before any signal is routed
source [file join [file dirname [info script]] supply_notches.tcl]
puts "grid: [fill_supply_notches Metal5 $build_dir/reports/grid_notches.txt] supply notches filled on Metal5"

write_db $build_dir/grid.odb

# DROP ESTIMATE
# The cells are not placed yet: spread them evenly over the rows for this estimate only.
# The placement stage repeats the analysis on the placed cells.
set row_boxes {}
set row_total 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
  incr row_total [expr {[$box xMax] - [$box xMin]}]
}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} { lappend cells $inst }
}
set step [expr {double($row_total) / [llength $cells]}]
set row_index 0
set used 0
set position 0.0
foreach inst $cells {
  while {$position - $used >= [lindex $row_boxes $row_index 2] - [lindex $row_boxes $row_index 0]} {
    incr used [expr {[lindex $row_boxes $row_index 2] - [lindex $row_boxes $row_index 0]}]
    incr row_index
  }
  lassign [lindex $row_boxes $row_index] rx0 ry0 rx1 orient
  $inst setOrient $orient
  $inst setLocation [expr {$rx0 + round($position - $used)}] $ry0
  $inst setPlacementStatus PLACED
  set position [expr {$position + $step}]
}
set text [static_drop $block $build_dir/reports/grid]

set report [open $build_dir/reports/grid.txt w]
puts $report [format "sram_access_pj read %.2f write %.2f" {*}$::sram_access_pj]
puts $report [format "tm1 width %.2f pitch %.3f offset %.3f spacing %.2f" $tm1_width $tm1_pitch $tm1_offset $tm1_spacing]
puts $report [format "tm2 width %.2f pitch %.2f offset %.2f spacing %.2f" $tm2_width $tm2_pitch $tm2_offset $tm2_spacing]
puts $report [format "sram_metal5 width %.2f pitch %.2f straps_per_half %d" $sram_strap_width $sram_strap_pitch $sram_half_straps]
foreach tap $taps { puts $report "tap $tap" }
puts -nonewline $report $text
close $report
