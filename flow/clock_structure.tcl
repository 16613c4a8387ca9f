# CLOCK STRUCTURE
# Sourced by flow/cts.tcl. clk is built as a designed structure instead of one tree over every sink:
# - each clock gate sits at the centre of its registers;
# - the floorplan's regions (north and south channels, band columns, the corner north of the
#   keep-out) each get a branch driver: at the channel's mouth on the band for a channel, at the
#   box's centre otherwise; every clk sink goes to the branch of the region it lies in or nearest;
# - the tool's tree is built below each branch driver and below each clock gate;
# - a buffered trunk runs from the clk pin along the band's middle to the middle of the branches'
#   span, and from there west and east; each branch driver hangs on the trunk node nearest it,
#   so that the branches are balanced by construction to within the trunk's east-west spread;
# - delay buffers ahead of the early branch drivers balance the branches' mean register arrival.
# Objects are found by query: the macros, their pin edges, the core and the keep-out's blockage.

proc point_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK GATES AT THEIR REGISTERS
# Each clock gate moves to the centre of the pins that its gated clock drives. The report lists
# each gate with its loads and their spread (the largest distance from the centre, um).
proc place_clock_gates {report_file} {
  global block dbu
  set stream [open $report_file w]
  puts $stream "gate\tloads\tfrom_x_um\tfrom_y_um\tto_x_um\tto_y_um\tspread_um"
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lappend points [point_of [[$iterm getInst] getBBox]]
    }
    if {[llength $points] == 0} continue
    set sx 0
    set sy 0
    foreach point $points {
      incr sx [lindex $point 0]
      incr sy [lindex $point 1]
    }
    set cx [expr {$sx / [llength $points]}]
    set cy [expr {$sy / [llength $points]}]
    set spread 0
    foreach point $points {
      set spread [expr {max($spread, abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy))}]
    }
    lassign [point_of [$inst getBBox]] ox oy
    set master [$inst getMaster]
    $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    puts $stream [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" [$inst getName] [llength $points] \
      [expr {$ox / double($dbu)}] [expr {$oy / double($dbu)}] [expr {$cx / double($dbu)}] \
      [expr {$cy / double($dbu)}] [expr {$spread / double($dbu)}]]
    incr moved
  }
  close $stream
  return $moved
}

# REGIONS
# As a list of {name x0 y0 x1 y1 mouth_x mouth_y} in dbu.
proc clock_regions {} {
  global block sram_master
  set core [$block getCoreArea]
  set xc0 [$core xMin]
  set yc0 [$core yMin]
  set xc1 [$core xMax]
  set yc1 [$core yMax]
  set mid_y [expr {($yc0 + $yc1) / 2}]
  set band_lo $yc0
  set band_hi $yc1
  set north_west $xc1
  foreach row {north south} {
    set west_edges($row) {}
    set east_edges($row) {}
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    set row [expr {[$box yMin] > $mid_y ? "north" : "south"}]
    if {$row eq "south"} {
      set band_lo [expr {max($band_lo, [$box yMax])}]
    } else {
      set band_hi [expr {min($band_hi, [$box yMin])}]
      set north_west [expr {min($north_west, [$box xMin])}]
    }
    if {[$inst getOrient] eq "R90"} {
      lappend west_edges($row) [$box xMax]
    } else {
      lappend east_edges($row) [$box xMin]
    }
  }
  set keepout [[lindex [$block getBlockages] 0] getBBox]
  set regions {}
  set centres {}
  foreach row {north south} {
    set k 0
    foreach x0 [lsort -integer $west_edges($row)] x1 [lsort -integer $east_edges($row)] {
      set xm [expr {($x0 + $x1) / 2}]
      if {$row eq "north"} {
        lappend regions [list north_$k $x0 $band_hi $x1 $yc1 $xm $band_hi]
      } else {
        lappend regions [list south_$k $x0 $yc0 $x1 $band_lo $xm $band_lo]
        lappend centres $xm
      }
      incr k
    }
  }
  # band columns between the south channels' middles, as the placement's regions
  set count [llength $centres]
  for {set k 0} {$k < $count} {incr k} {
    set x0 [expr {$k == 0 ? $xc0 : ([lindex $centres [expr {$k - 1}]] + [lindex $centres $k]) / 2}]
    set x1 [expr {$k == $count - 1 ? $xc1 : ([lindex $centres $k] + [lindex $centres [expr {$k + 1}]]) / 2}]
    if {$k == 0} { set x0 [expr {max($x0, [$keepout xMax])}] }
    lappend regions [list band_$k $x0 $band_lo $x1 $band_hi [expr {($x0 + $x1) / 2}] [expr {($band_lo + $band_hi) / 2}]]
  }
  lappend regions [list corner $xc0 [$keepout yMax] $north_west $yc1 \
    [expr {($xc0 + $north_west) / 2}] [expr {([$keepout yMax] + $yc1) / 2}]]
  set ::clock_band [list $band_lo $band_hi]
  return $regions
}

proc box_distance {x y region} {
  lassign $region name x0 y0 x1 y1
  set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
  set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
  return [expr {$dx + $dy}]
}

# BRANCHES
# Every load of the clk port's net moves to the branch of its region. Returns {name inst net}.
proc build_branches {port_net regions master_name} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  foreach region $regions { set members([lindex $region 0]) {} }
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lassign [point_of [[$iterm getInst] getBBox]] x y
    set best ""
    set best_distance 1e18
    foreach region $regions {
      set distance [box_distance $x $y $region]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [lindex $region 0]
      }
    }
    lappend members($best) $iterm
  }
  set branches {}
  foreach region $regions {
    lassign $region name x0 y0 x1 y1 mx my
    if {[llength $members($name)] == 0} continue
    set inst [odb::dbInst_create $block $master clock_branch_$name]
    set net [odb::dbNet_create $block clock_branch_${name}_net]
    $net setSigType CLOCK
    $inst setLocation [expr {$mx - [$master getWidth] / 2}] [expr {$my - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $port_net
    [$inst findITerm X] connect $net
    foreach iterm $members($name) {
      $iterm disconnect
      $iterm connect $net
    }
    puts "clock structure: branch $name, [llength $members($name)] sinks"
    lappend branches [list $name $inst $net]
  }
  return $branches
}

# TRUNK
# Buffers every step (um) from the clk pin to the middle of the branch drivers' span along the
# band's middle, then west and east of it. Each branch driver's input goes to the net of the
# trunk node nearest it. Returns the trunk's buffers.
proc build_trunk {port_net branches step_um master_name} {
  global block dbu clock_band
  set master [[ord::get_db] findMaster $master_name]
  set step [expr {round($step_um * $dbu)}]
  set pin [lindex [[lindex [$port_net getBTerms] 0] getBPins] 0]
  lassign [point_of [$pin getBBox]] px py
  set spine_y [expr {([lindex $clock_band 0] + [lindex $clock_band 1]) / 2}]
  set xs {}
  foreach branch $branches {
    lappend xs [lindex [point_of [[lindex $branch 1] getBBox]] 0]
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set x_mid [expr {($x_min + $x_max) / 2}]
  # a root buffer at the pin, then the feed west along the spine to the middle
  lassign [trunk_buffer $master trunk_root $port_net [expr {$px - round(20 * $dbu)}] $py] inst net
  set buffers [list $inst]
  set steps [expr {max(1, int(ceil(double($px - $x_mid) / $step)))}]
  for {set i 1} {$i <= $steps} {incr i} {
    set x [expr {$px - ($px - $x_mid) * $i / $steps}]
    lassign [trunk_buffer $master trunk_feed_$i $net $x $spine_y] inst net
    lappend buffers $inst
  }
  set nodes [list [list $x_mid $net]]
  foreach side {west east} sign {-1 1} {
    set end [expr {$side eq "west" ? $x_min : $x_max}]
    set length [expr {abs($end - $x_mid)}]
    set steps [expr {int(floor(double($length) / $step + 0.5))}]
    set side_net $net
    for {set i 1} {$i <= $steps} {incr i} {
      set x [expr {$x_mid + $sign * $length * $i / $steps}]
      lassign [trunk_buffer $master trunk_${side}_$i $side_net $x $spine_y] inst side_net
      lappend buffers $inst
      lappend nodes [list $x $side_net]
    }
  }
  foreach branch $branches {
    set inst [lindex $branch 1]
    set bx [lindex [point_of [$inst getBBox]] 0]
    set best ""
    set best_distance 1e18
    foreach node $nodes {
      set distance [expr {abs([lindex $node 0] - $bx)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [lindex $node 1]
      }
    }
    set input [$inst findITerm A]
    $input disconnect
    $input connect $best
  }
  puts "clock structure: trunk of [llength $buffers] buffers, [llength $nodes] nodes from x\
    [expr {$x_min / double($dbu)}] to [expr {$x_max / double($dbu)}] um, spine at y [expr {$spine_y / double($dbu)}] um"
  return $buffers
}
proc trunk_buffer {master name input_net x y} {
  global block
  set inst [odb::dbInst_create $block $master clock_$name]
  set net [odb::dbNet_create $block clock_${name}_net]
  $net setSigType CLOCK
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  return [list $inst $net]
}

# REGISTER ARRIVALS OF A BRANCH
# The clock pins of the flops that the branch's net reaches through buffers and clock gates,
# with their slow-corner arrivals (ns).
proc branch_register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} { lappend pins {*}[branch_register_pins $output] }
      continue
    }
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell ne "" && [$cell is_buffer]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend pins {*}[branch_register_pins $output] }
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} { lappend pins "[$inst getName]/CLK" }
  }
  return $pins
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

# BALANCE
# Delay buffers ahead of each branch driver whose registers' mean arrival is early. The first
# pass adds one to each early branch and measures what it adds; the next passes add the rest.
proc balance_branches {branches master_name tolerance passes report_file} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  foreach branch $branches {
    lassign $branch name inst net
    set pins($name) [branch_register_pins $net]
    set added($name) 0
  }
  set per_buffer ""
  set stream [open $report_file w]
  puts $stream "pass\tbranch\tregisters\tmean_ns\ttarget_ns\tdelay_buffers"
  for {set pass 0} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set target 0.0
    foreach branch $branches {
      set name [lindex $branch 0]
      set mean($name) [mean_arrival $pins($name)]
      set target [expr {max($target, $mean($name))}]
    }
    if {$pass == 1} {
      set rise {}
      foreach name [array names first_add] { lappend rise [expr {$mean($name) - $before($name)}] }
      if {[llength $rise] > 0} { set per_buffer [expr {[tcl::mathop::+ {*}$rise] / [llength $rise]}] }
    }
    foreach branch $branches {
      set name [lindex $branch 0]
      puts $stream [format "%d\t%s\t%d\t%.3f\t%.3f\t%d" $pass $name [llength $pins($name)] $mean($name) $target $added($name)]
    }
    if {$pass == $passes} break
    foreach branch $branches {
      lassign $branch name inst net
      set deficit [expr {$target - $mean($name)}]
      if {$deficit <= $tolerance} continue
      if {$pass == 0} {
        set count 1
        set first_add($name) 1
        set before($name) $mean($name)
      } elseif {$per_buffer ne "" && $per_buffer > 0.005} {
        set count [expr {int(floor($deficit / $per_buffer + 0.5))}]
      } else {
        set count 0
      }
      for {set i 0} {$i < $count} {incr i} {
        set input [$inst findITerm A]
        set feed [$input getNet]
        set index $added($name)
        set delay [odb::dbInst_create $block $master clock_delay_${name}_$index]
        set delay_net [odb::dbNet_create $block clock_delay_${name}_${index}_net]
        $delay_net setSigType CLOCK
        set box [$inst getBBox]
        $delay setLocation [$box xMin] [$box yMin]
        $delay setPlacementStatus PLACED
        [$delay findITerm A] connect $feed
        [$delay findITerm X] connect $delay_net
        $input disconnect
        $input connect $delay_net
        incr added($name)
      }
    }
    detailed_placement -max_displacement $::legal_reach
  }
  puts $stream "per_buffer_ns\t[expr {$per_buffer eq "" ? "-" : [format %.3f $per_buffer]}]"
  close $stream
}
