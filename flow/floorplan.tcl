source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads

# VIEWS AND NETLIST
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_libs(slow)
read_liberty $sram_libs(slow)
read_verilog $netlist
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STANDARD-CELL AREA AND MACROS
set cell_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cell_count
  }
}
if {[llength $macros] != 16} {
  error "floorplan: [llength $macros] instances of $sram_master, 16 expected"
}
set macro_w [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set macro_h [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_area [expr {16 * $macro_w * $macro_h}]

# OUTLINE
# Free area = core - macros - keep-out inside the core; solve W = aspect * H for the target.
proc free_area {height} {
  global aspect core_margin_x core_margin_y macro_area keepout_fraction
  set width [expr {$aspect * $height}]
  lassign $keepout_fraction kx0 ky0 kx1 ky1
  set core [expr {($width - 2 * $core_margin_x) * ($height - 2 * $core_margin_y)}]
  set keepout [expr {($kx1 * $width - $core_margin_x) * ($ky1 - $ky0) * $height}]
  return [expr {$core - $macro_area - $keepout}]
}
if {[llength $die_size] == 2} {
  # The fixed outline: its core must hold whole sites and rows.
  lassign $die_size given_w given_h
  set core_w [expr {$given_w - 2 * $core_margin_x}]
  set core_h [expr {$given_h - 2 * $core_margin_y}]
  foreach {size step what} [list $core_w $site_width sites $core_h $row_height rows] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
      error "floorplan: the given die leaves a core of [format %.3f $size] um, not a whole number of $what"
    }
  }
  set core_w [expr {round($core_w / $site_width) * $site_width}]
  set core_h [expr {round($core_h / $row_height) * $row_height}]
} else {
  set target_free [expr {$cell_area * $cell_growth / $utilization}]
  set low 100.0
  set high 20000.0
  while {$high - $low > 0.01} {
    set mid [expr {($low + $high) / 2}]
    if {[free_area $mid] < $target_free} { set low $mid } else { set high $mid }
  }
  set core_w [expr {ceil(($aspect * $high - 2 * $core_margin_x) / $site_width) * $site_width}]
  set core_h [expr {ceil(($high - 2 * $core_margin_y) / $row_height) * $row_height}]
}

# The macro rows and the band need at least this height.
set band_min 60.0
set core_h_min [expr {ceil((2 * $macro_h + 2 * $macro_halo_y + $band_min) / $row_height) * $row_height}]
if {$core_h < $core_h_min} {
  puts "WARNING: floorplan: the cells need a core of [format %.1f $core_h] um height, the macros $core_h_min um; the outline follows the macros"
  set core_h $core_h_min
  set core_w [expr {ceil(($aspect * ($core_h + 2 * $core_margin_y) - 2 * $core_margin_x) / $site_width) * $site_width}]
}
set die_w [expr {$core_w + 2 * $core_margin_x}]
set die_h [expr {$core_h + 2 * $core_margin_y}]
set xc0 $core_margin_x
set yc0 $core_margin_y
set xc1 [expr {$core_margin_x + $core_w}]
set yc1 [expr {$core_margin_y + $core_h}]
puts [format "floorplan: %d cells, %.0f um2; die %.2f x %.2f um; core %.2f x %.2f um" \
  $cell_count $cell_area $die_w $die_h $core_w $core_h]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $xc0 $yc0 $xc1 $yc1] -site $site

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# KEEP-OUT
# Placement blockage, and an obstruction on every metal from Metal1 to TopMetal2.
proc grid_snap {value step} {
  return [expr {round($value / $step) * $step}]
}
proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}
proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}
# Its edges snap outward to the rows and sites, so that no partial row remains beside it.
lassign $keepout_fraction kx0 ky0 kx1 ky1
set keepout [list [expr {$kx0 * $die_w}] \
  [snap_down [expr {$ky0 * $die_h}] $yc0 $row_height] \
  [snap_up [expr {$kx1 * $die_w}] $xc0 $site_width] \
  [snap_up [expr {$ky1 * $die_h}] $yc0 $row_height]]
set keepout [lmap value $keepout {grid_snap $value 0.005}]
lassign $keepout kox0 koy0 kox1 koy1
set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout_dbu
set tech [ord::get_db_tech]
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout_dbu
}
# cut_rows leaves rows under placement blockages: keep only their part east of the keep-out.
# The rows that touch it go too, since half of their outer rail would lie inside.
lassign $keepout_dbu kx0_dbu ky0_dbu kx1_dbu ky1_dbu
set row_dbu [expr {round($row_height * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $ky1_dbu || [$box yMax] < $ky0_dbu || [$box xMin] >= $kx1_dbu} continue
  set name [$row getName]
  set site_ref [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set x_min [$box xMin]
  set x_max [$box xMax]
  set y_min [$box yMin]
  odb::dbRow_destroy $row
  set sites [expr {($x_max - $kx1_dbu) / $spacing}]
  if {$sites > 0} {
    odb::dbRow_create $block ${name}_east $site_ref $kx1_dbu $y_min $orient HORIZONTAL $sites $spacing
  }
}

# MACROS
# Bank b sits in the channel of pair b/2: north channel k holds banks 4k and 4k+1,
# south channel k banks 4k+2 and 4k+3; the even bank is the west macro of its pair.
# R90 turns the pin edge east, R270 west.
set row_x0(north) [snap_up [expr {$kox1 + $keepout_channel}] $xc0 $site_width]
set row_x0(south) $xc0
set row_y(north) [snap_down [expr {$yc1 - $macro_h}] $yc0 $row_height]
set row_y(south) $yc0
foreach row {north south} {
  set span [expr {$xc1 - $row_x0($row)}]
  set channel($row) [expr {($span - 8 * $macro_w - 3 * $macro_gap) / 4.0}]
  if {$channel($row) < 30.0} {
    error "floorplan: $row channels of [format %.1f $channel($row)] um"
  }
}
if {$row_y(south) + $macro_h + $macro_halo_y > $koy0} {
  error "floorplan: the keep-out cuts the south macro row"
}
foreach inst $macros {
  if {![regexp {g_slice\[(\d+)\]} [plain_name [$inst getName]] -> bank]} {
    error "floorplan: no bank index in [$inst getName]"
  }
  set pair [expr {$bank / 2}]
  set row [expr {$pair % 2 == 0 ? "north" : "south"}]
  set k [expr {$pair / 2}]
  set pitch [expr {2 * $macro_w + $channel($row) + $macro_gap}]
  set x [expr {$row_x0($row) + $k * $pitch}]
  if {$bank % 2 == 0} {
    set orient R90
  } else {
    set x [expr {$x + $macro_w + $channel($row)}]
    set orient R270
  }
  set x [snap_down $x $xc0 $site_width]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y($row) * $dbu)}]
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# PINS
# Channel spans between the pin edges, found from the placed macros.
proc macro_rows {} {
  global block sram_master dbu
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    lappend rows [list [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  return $rows
}
proc channel_spans {row_y} {
  set west {}
  set east {}
  foreach macro [macro_rows] {
    lassign $macro name orient x0 y0 x1 y1
    if {abs($y0 - $row_y) > 0.01} continue
    if {$orient eq "R90"} { lappend west $x1 } else { lappend east $x0 }
  }
  set spans {}
  foreach x0 [lsort -real $west] x1 [lsort -real $east] {
    lappend spans [list $x0 $x1]
  }
  return $spans
}
set north_spans [channel_spans $row_y(north)]
set south_spans [channel_spans $row_y(south)]

proc port_names {pattern} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return $names
}
proc bus_bits {bus first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} { lappend names "${bus}\[$i\]" }
  return $names
}
proc input_pins {first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names {*}[bus_bits rx_data [expr {20 * $i}] [expr {20 * $i + 19}]] "rx_valid\[$i\]"
  }
  return $names
}
proc output_pins {first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names {*}[bus_bits tx_data [expr {20 * $i}] [expr {20 * $i + 19}]] "tx_valid\[$i\]"
  }
  return $names
}
# Spread names evenly over a span of one edge, alternating two layers, on their tracks.
set placed_pins {}
proc spread_pins {names edge lo hi layers} {
  global die_w die_h track_pitch_x track_pitch_y pin_length tech placed_pins
  set count [llength $names]
  set step [expr {$edge in {north south} ? $track_pitch_x : $track_pitch_y}]
  set pitch [expr {($hi - $lo) / $count}]
  if {$pitch < $step} {
    error "floorplan: $count pins in [format %.1f [expr {$hi - $lo}]] um of the $edge edge"
  }
  set i 0
  foreach name $names {
    set position [expr {round(($lo + ($i + 0.5) * $pitch) / $step) * $step}]
    set layer [lindex $layers [expr {$i % 2}]]
    set width [expr {[[$tech findLayer $layer] getWidth] / 1000.0}]
    switch $edge {
      north { set location [list $position $die_h]; set size [list $width $pin_length] }
      south { set location [list $position 0]; set size [list $width $pin_length] }
      east { set location [list $die_w $position]; set size [list $pin_length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend placed_pins $name
    incr i
  }
}

# north edge: inputs 0 to 3 over the north-west corner, then over each north channel the
# inputs of its banks (8k to 8k+3) and of the south banks below it (8k+4 to 8k+7)
spread_pins [input_pins 0 3] north [expr {$xc0 + $macro_halo_x}] [expr {$kox1 - $macro_halo_x}] $pin_layers_vertical
for {set k 0} {$k < 4} {incr k} {
  set first [expr {$k == 0 ? 4 : 8 * $k}]
  lassign [lindex $north_spans $k] lo hi
  spread_pins [input_pins $first [expr {8 * $k + 7}]] north $lo $hi $pin_layers_vertical
}
# south edge: outputs 4k to 4k+3 below south channel k
for {set k 0} {$k < 4} {incr k} {
  lassign [lindex $south_spans $k] lo hi
  spread_pins [output_pins [expr {4 * $k}] [expr {4 * $k + 3}]] south $lo $hi $pin_layers_vertical
}
# east edge at the band, from the south: scan in, test controls, reference, reset, clocks,
# register port, scan out
set east_names [concat [port_names scan_in*] scan_en test_mode ref_word ref_line ref_frame rst_n clk \
  reg_clk reg_req reg_we [port_names reg_addr*] [port_names reg_wdata*] reg_ack \
  [port_names reg_rdata*] [port_names scan_out*]]
set band_lo [expr {$row_y(south) + $macro_h + $macro_halo_y}]
set band_hi [expr {$row_y(north) - $macro_halo_y}]
spread_pins $east_names east $band_lo $band_hi $pin_layers_horizontal

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed_pins} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a side: [lrange $unplaced 0 9]"
}

# REPORT
set free [expr {$core_w * $core_h - $macro_area - ($kox1 - $xc0) * ($koy1 - $koy0)}]
set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "cells %d" $cell_count]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "die_um %.2f %.2f" $die_w $die_h]
puts $report [format "core_um %.2f %.2f %.2f %.2f" $xc0 $yc0 $xc1 $yc1]
puts $report [format "keepout_um %.3f %.3f %.3f %.3f" {*}$keepout]
puts $report [format "channel_north_um %.2f" [expr {[lindex $north_spans 0 1] - [lindex $north_spans 0 0]}]]
puts $report [format "channel_south_um %.2f" [expr {[lindex $south_spans 0 1] - [lindex $south_spans 0 0]}]]
puts $report [format "band_um %.2f %.2f" $band_lo $band_hi]
puts $report [format "utilization_pct %.2f" [expr {100.0 * $cell_area / $free}]]
puts $report [format "cell_growth %.3f" $cell_growth]
puts $report [format "planned_routed_utilization_pct %.2f" [expr {100.0 * $cell_area * $cell_growth / $free}]]
close $report
puts [read [open $build_dir/reports/floorplan.txt]]

write_db $build_dir/floorplan.odb
