# CLOCK STRUCTURE
# Sourced by flow/cts.tcl. clk is built as a designed structure instead of one tree over every sink:
# - every register hangs on a leaf cell at the centre of a small cluster of registers: a copy of
#   its clock gate, or a leaf buffer for an ungated register (LEAF STAGE below); release 1.0's
#   structure instead put each clock gate at the centre of its registers with a tree below it;
# - the floorplan's regions (north and south channels, band columns, the corner north of the
#   keep-out) each get a branch driver: at the channel's mouth on the band for a channel, at the
#   box's centre otherwise; every clk sink goes to the branch of the region it lies in or nearest;
# - the tool's tree is built below each branch driver, with the leaf cells for its sinks;
# - a buffered trunk runs from the clk pin along the band's middle to the middle of the branches'
#   span, and from there west and east; each branch driver hangs on the trunk node nearest it,
#   so that the branches are balanced by construction to within the trunk's east-west spread;
# - delay buffers ahead of the early branch drivers balance the branches' mean register arrival,
#   once after the tree and again after the SRAM clock taps, and a buffer ahead of each early leaf
#   cell brings its registers to the mean.
# Objects are found by query: the macros, their pin edges, the core and the keep-out's blockage.

proc point_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK GATE COPIES FOR SEPARATE CLUSTERS
# A clock gate whose registers lie in clusters more than reach_um apart (the packers' head, slot
# and record gates: up to 930 um from their centre, build/back/reports/cts_gates.tsv) gets a copy
# for each further cluster: the same master with the same inputs, its gated clock driving that
# cluster's clock pins. Clusters are cut at the largest gap along the longer side of their box
# until each spans at most reach_um (width plus height). Returns the number of copies.
proc load_clusters {points reach_dbu} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] < 2 || $width + $height <= $reach_dbu} { return [list $points] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $points]} {incr i} {
    set gap [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  return [concat [load_clusters [lrange $points 0 [expr {$cut - 1}]] $reach_dbu] \
    [load_clusters [lrange $points $cut end] $reach_dbu]]
}
proc clone_clock_gates {reach_um report_file} {
  global block dbu
  set reach_dbu [expr {int($reach_um * $dbu)}]
  set stream [open $report_file w]
  puts $stream "gate\tloads\tclusters"
  set copies 0
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} { lappend gates $inst }
  }
  foreach inst $gates {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lappend points [list {*}[point_of [[$iterm getInst] getBBox]] $iterm]
    }
    if {[llength $points] < 2} continue
    set clusters [load_clusters $points $reach_dbu]
    puts $stream "[$inst getName]\t[llength $points]\t[llength $clusters]"
    if {[llength $clusters] < 2} continue
    set master [$inst getMaster]
    set k 0
    foreach cluster [lrange $clusters 1 end] {
      incr k
      set copy [odb::dbInst_create $block $master [$inst getName]_copy_$k]
      set copy_net [odb::dbNet_create $block [$net getName]_copy_$k]
      $copy_net setSigType CLOCK
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL" && [$iterm getSigType] ne "CLOCK"} continue
        if {[$iterm getNet] eq "NULL"} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
      [$copy findITerm GCLK] connect $copy_net
      foreach point $cluster {
        set load [lindex $point 2]
        $load disconnect
        $load connect $copy_net
      }
      $copy setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  close $stream
  return $copies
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
# Delay buffers ahead of each branch driver whose registers' mean arrival is early; pins_of gives
# the registers (all, or the ungated ones when the gates are fed ahead of their registers), and
# headroom (ns) sets the target that much after the latest branch, so that every branch has delay
# buffers at which its gate roots can hang. The first
# pass adds one to each early branch and measures what it adds; the next passes add the rest.
proc balance_branches {branches master_name tolerance passes report_file {pins_of branch_register_pins} {headroom 0.0}} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  foreach branch $branches {
    lassign $branch name inst net
    set pins($name) [$pins_of $net]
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
    # a headroom counts from the latest branch before any delay buffer
    if {$headroom > 0} {
      if {$pass == 0} { set floor [expr {$target + $headroom}] }
      set target [expr {max($target, $floor)}]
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
        # a later balance continues the numbering of an earlier one
        set index $added($name)
        while {[$block findInst clock_delay_${name}_$index] ne "NULL"} { incr index }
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

# UNGATED REGISTERS OF A BRANCH
# The clock pins of the flops that the net reaches through buffers alone, not through a clock gate.
proc ungated_register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} continue
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell ne "" && [$cell is_buffer]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} { lappend pins {*}[ungated_register_pins $output] }
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} { lappend pins "[$inst getName]/CLK" }
  }
  return $pins
}

proc clock_net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm getIoType] ne "OUTPUT"} { incr loads } }
  return $loads
}
proc driver_of_net {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}
proc clock_pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# GATE ROOTS
# A register behind a clock gate is clocked through the gate and the gate's own tree. On the
# tool's tree every gate hung on a leaf of its branch, and its registers came 0.48 to 0.94 ns after
# the gate's clock pin (0.49 ns for gates of 5 to 21 registers, 0.74 to 0.94 ns for 60 to 72), so
# that they were 0.38 ns later than the ungated registers on average and up to 1.2 ns in the tail
# (runs/closure_eco2_clock_groups.rst). Each branch's clock gates therefore get roots of their
# own beside the branch driver, one for the gates of up to class_loads registers and one for the
# larger gates; the tool builds a tree below each root, and the roots hang on the trunk with their
# branch. Returns {name inst net} for each root.
proc build_gate_roots {branches master_name class_loads} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  set roots {}
  foreach branch $branches {
    lassign $branch name inst net
    set members(small) {}
    set members(large) {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set gate [$iterm getInst]
      if {[[$gate getMaster] findMTerm GCLK] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} continue
      set gated [[$gate findITerm GCLK] getNet]
      set loads [expr {$gated eq "NULL" ? 0 : [clock_net_loads $gated]}]
      lappend members([expr {$loads > $class_loads ? "large" : "small"}]) $iterm
    }
    set box [$inst getBBox]
    set feed [[$inst findITerm A] getNet]
    foreach class {small large} {
      if {[llength $members($class)] == 0} continue
      set root [odb::dbInst_create $block $master clock_gates_${name}_$class]
      set root_net [odb::dbNet_create $block clock_gates_${name}_${class}_net]
      $root_net setSigType CLOCK
      $root setLocation [$box xMin] [$box yMin]
      $root setPlacementStatus PLACED
      [$root findITerm A] connect $feed
      [$root findITerm X] connect $root_net
      foreach iterm $members($class) {
        $iterm disconnect
        $iterm connect $root_net
      }
      puts "clock structure: gate root ${name}_$class, [llength $members($class)] gates"
      lappend roots [list ${name}_$class $root $root_net $name]
    }
  }
  return $roots
}

# GATE ROOTS ON THEIR BRANCH
# After the branches are balanced on their ungated registers, each gate root's input moves from
# the branch driver's output up its branch's delay buffers to the point at which the mean arrival of its registers comes closest to the branch's
# ungated mean; the move is predicted to shift them by the difference of the two points'
# arrivals. Each pass measures again. A point takes a root only while its net has fewer than 8
# loads.
proc feed_gate_roots {branches roots passes report_file} {
  foreach branch $branches {
    lassign $branch name inst net
    set branch_of($name) $branch
  }
  set stream [open $report_file w]
  puts $stream "pass\troot\tgated_registers\ttarget_ns\tmean_before_ns\tfeed\tpredicted_ns"
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    foreach root $roots {
      lassign $root label root_inst root_net name
      lassign $branch_of($name) name inst net
      set target [mean_arrival [ungated_register_pins $net]]
      set pins [branch_register_pins $root_net]
      set mean [mean_arrival $pins]
      # the branch's feed: the branch driver and its delay buffers. Roots on trunk nodes load the
      # trunk, which feeds every branch after them: with them the branches' ungated means spread
      # from 3.196 to 3.995 ns after the stage, against 3.118 to 3.212 ns after the balance.
      set points [list [$inst findITerm X]]
      set upstream [driver_of_net [[$inst findITerm A] getNet]]
      while {$upstream ne "" && [string match "clock_delay_${name}_*" [[$upstream getInst] getName]]} {
        lappend points $upstream
        set upstream [driver_of_net [[[$upstream getInst] findITerm A] getNet]]
      }
      set input [$root_inst findITerm A]
      set current [driver_of_net [$input getNet]]
      set now [clock_pin_arrival $current]
      set best $current
      set best_error [expr {abs($mean - $target)}]
      foreach point $points {
        if {$point ne $current && [clock_net_loads [$point getNet]] >= 8} continue
        set predicted [expr {$mean + [clock_pin_arrival $point] - $now}]
        if {abs($predicted - $target) < $best_error} {
          set best $point
          set best_error [expr {abs($predicted - $target)}]
        }
      }
      set predicted [expr {$mean + [clock_pin_arrival $best] - $now}]
      if {$best ne $current} {
        $input disconnect
        $input connect [$best getNet]
      }
      puts $stream [format "%d\t%s\t%d\t%.3f\t%.3f\t%s\t%.3f" $pass $label [llength $pins] $target $mean \
        "[[$best getInst] getName]/[[$best getMTerm] getName]" $predicted]
    }
  }
  estimate_parasitics -placement
  foreach root $roots {
    lassign $root label root_inst root_net name
    puts $stream [format "final\t%s\t-\t-\t%.3f\t-\t-" $label [mean_arrival [branch_register_pins $root_net]]]
  }
  close $stream
}

# LEAF STAGE
# Every clk register is driven by a leaf cell at the centre of a small cluster of registers: a copy
# of its clock gate, or, for an ungated register, a leaf buffer. The tool's tree of each branch then
# has the leaf cells for sinks, so that every register is one leaf cell below the branch's tree,
# gated or not. sg13g2_slgcp_1 is the kit's only clock gate with a test enable and cannot be
# upsized; its GCLK reaches the 0.150 ns clock-pin transition limit at typical at about 35 fF, so a
# copy drives a cluster cut by its estimated load. The estimate takes 3.0 fF a flop clock pin
# (sg13g2_sdfrbpq_1: 2.94 fF at typical) and, for the wire, a capacitance per um of the star from
# the cluster's centre to each pin that depends on the pin count. The figures are the 95th
# percentile of routed wire capacitance over star length at typical on the gate copies' nets of
# more than 60 um of star in the first pass of release 1.1 (runs/leaf_wire_load.rst, made by
# scripts/leaf_wire_load.tcl and scripts/leaf_wire_load.py): a net of few pins detours more per um of
# star. With the single figure of 0.15 fF/um used before, 9 routed leaf nets carried over 30 fF,
# of which 4 needed a copy after routing.
set leaf_pin_ff 3.0
set leaf_wire_ff_of_pins {1 0.212 2 0.212 3 0.179 4 0.151 5 0.146}
set leaf_wire_ff_more 0.138
proc leaf_wire_ff {count} {
  global leaf_wire_ff_of_pins leaf_wire_ff_more
  if {[dict exists $leaf_wire_ff_of_pins $count]} { return [dict get $leaf_wire_ff_of_pins $count] }
  return $leaf_wire_ff_more
}
# Loads are {x y iterm}. A group's load is estimated as pin_ff for each clock pin plus the wire
# figure for its pin count a um of the star from its box's centre to each pin.
# A group is cut along the longer side of its box into two parts whose sizes fill whole clusters,
# until each part has at most max_count loads and an estimated load of at most budget_ff.
proc leaf_load_ff {loads {pin_ff ""}} {
  global dbu leaf_pin_ff
  if {$pin_ff eq ""} { set pin_ff $leaf_pin_ff }
  lassign [cluster_centre $loads] cx cy
  set star 0
  foreach load $loads { incr star [expr {abs([lindex $load 0] - $cx) + abs([lindex $load 1] - $cy)}] }
  set count [llength $loads]
  return [expr {$count * $pin_ff + [leaf_wire_ff $count] * $star / double($dbu)}]
}
proc leaf_cut {loads max_count budget_ff {pin_ff ""}} {
  set count [llength $loads]
  if {$count < 2} { return [list $loads] }
  if {$count <= $max_count && [leaf_load_ff $loads $pin_ff] <= $budget_ff} { return [list $loads] }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set parts [expr {max(2, ($count + $max_count - 1) / $max_count)}]
  set first [expr {max(1, min($count - 1, round(double($count) * ($parts / 2) / $parts)))}]
  set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  return [concat [leaf_cut [lrange $loads 0 [expr {$first - 1}]] $max_count $budget_ff $pin_ff] \
    [leaf_cut [lrange $loads $first end] $max_count $budget_ff $pin_ff]]
}

proc nearest_region {x y regions} {
  set best ""
  set best_distance 1e18
  foreach region $regions {
    set distance [box_distance $x $y $region]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [lindex $region 0]
    }
  }
  return $best
}

proc cluster_centre {cluster} {
  set xs [lmap load $cluster {lindex $load 0}]
  set ys [lmap load $cluster {lindex $load 1}]
  return [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Clock gate copies. Each clock gate on the port net's tree gets its registers cut by region and
# then by leaf_cut; the gate itself drives the first cluster and a copy drives each further one
# (same master, same GATE and SCE nets). Each sits at its cluster's centre. Returns the copy count;
# the report lists each gate with its registers and clusters.
proc build_gate_leaves {port_net regions max_count budget_ff report_file {idle_patterns {}}} {
  global block dbu
  set gates {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[is_idle_gate $inst $idle_patterns]} continue
    lappend gates $inst
  }
  set stream [open $report_file w]
  puts $stream "gate\tregisters\tclusters"
  set copies 0
  foreach inst $gates {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    foreach region $regions { set members([lindex $region 0]) {} }
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lassign [point_of [[$iterm getInst] getBBox]] x y
      lappend members([nearest_region $x $y $regions]) [list $x $y $iterm]
      incr count
    }
    set clusters {}
    foreach region $regions {
      set name [lindex $region 0]
      if {[llength $members($name)] > 0} { lappend clusters {*}[leaf_cut $members($name) $max_count $budget_ff] }
    }
    puts $stream "[$inst getName]\t$count\t[llength $clusters]"
    lassign [cluster_centre [lindex $clusters 0]] x y
    place_at $inst $x $y
    set k 0
    foreach cluster [lrange $clusters 1 end] {
      incr k
      set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy_$k]
      set copy_net [odb::dbNet_create $block [$net getName]_copy_$k]
      $copy_net setSigType CLOCK
      foreach pin {CLK GATE SCE} {
        set source [[$inst findITerm $pin] getNet]
        if {$source eq "NULL"} { error "build_gate_leaves: [$inst getName]/$pin is unconnected" }
        [$copy findITerm $pin] connect $source
      }
      [$copy findITerm GCLK] connect $copy_net
      foreach load $cluster {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      lassign [cluster_centre $cluster] x y
      place_at $copy $x $y
      incr copies
    }
  }
  close $stream
  return $copies
}

# IDLE CLOCK GATES
# A copy at every cluster clocks its input on every cycle, enabled or not: 1.78 uW a copy at
# typical, and the tree above drives its 5.0 fF clock pin. A gate whose enable is seldom high
# therefore stays at the root of its registers instead. Its registers hang on leaf buffers, cut as
# the ungated registers are, and the gate drives the leaf buffers, with a copy for each further
# cluster of them; a cluster is cut by its estimated load, as a copy's registers are, with the
# leaf buffer's input capacitance in place of a flop's clock pin. The gate's registers then sit one
# leaf buffer deeper than the other registers, and feed_idle_gates moves their gates up the tree.
# Returns {gates copies leaf_buffers}; the report lists each gate with its registers, leaf
# buffers and gate cells.
proc is_idle_gate {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}
proc build_idle_gate_leaves {port_net regions idle_patterns leaf_master leaf_count leaf_ff gate_count gate_ff report_file} {
  global block
  set master [[ord::get_db] findMaster $leaf_master]
  # the read Liberty's input capacitance, pF, in fF
  set pin_ff [expr {1000.0 * [get_property [lindex [get_lib_pins */$leaf_master/A] 0] capacitance]}]
  set gates {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[is_idle_gate $inst $idle_patterns]} { lappend gates $inst }
  }
  set stream [open $report_file w]
  puts $stream "gate\tregisters\tleaf_buffers\tgate_cells"
  set copies 0
  set buffers 0
  foreach inst $gates {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    foreach region $regions { set members([lindex $region 0]) {} }
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lassign [point_of [[$iterm getInst] getBBox]] x y
      lappend members([nearest_region $x $y $regions]) [list $x $y $iterm]
      incr count
    }
    set groups {}
    set leaf_total 0
    foreach region $regions {
      set name [lindex $region 0]
      if {[llength $members($name)] == 0} continue
      set inputs {}
      foreach cluster [leaf_cut $members($name) $leaf_count $leaf_ff] {
        set buffer [odb::dbInst_create $block $master clock_idle_leaf_$buffers]
        set leaf_net [odb::dbNet_create $block clock_idle_leaf_${buffers}_net]
        $leaf_net setSigType CLOCK
        [$buffer findITerm X] connect $leaf_net
        foreach load $cluster {
          set iterm [lindex $load 2]
          $iterm disconnect
          $iterm connect $leaf_net
        }
        lassign [cluster_centre $cluster] x y
        place_at $buffer $x $y
        lappend inputs [list $x $y [$buffer findITerm A]]
        incr buffers
        incr leaf_total
      }
      lappend groups {*}[leaf_cut $inputs $gate_count $gate_ff $pin_ff]
    }
    puts $stream "[$inst getName]\t$count\t$leaf_total\t[llength $groups]"
    set k 0
    foreach group $groups {
      if {$k == 0} {
        set gate_net $net
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy_$k]
        set gate_net [odb::dbNet_create $block [$net getName]_copy_$k]
        $gate_net setSigType CLOCK
        foreach pin {CLK GATE SCE} {
          set source [[$inst findITerm $pin] getNet]
          if {$source eq "NULL"} { error "build_idle_gate_leaves: [$inst getName]/$pin is unconnected" }
          [$gate findITerm $pin] connect $source
        }
        [$gate findITerm GCLK] connect $gate_net
        incr copies
      }
      foreach load $group { [lindex $load 2] connect $gate_net }
      lassign [cluster_centre $group] x y
      place_at $gate $x $y
      incr k
    }
  }
  close $stream
  return [list [llength $gates] $copies $buffers]
}

# Leaf buffers. The port net's register clock pins are cut by region and then by leaf_cut; each
# cluster gets a buffer of master_name at its centre, named from prefix and the region. Returns the
# buffer count.
proc build_register_leaves {port_net regions master_name max_count budget_ff {prefix clock_leaf}} {
  global block dbu
  set master [[ord::get_db] findMaster $master_name]
  foreach region $regions { set members([lindex $region 0]) {} }
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} continue
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [point_of [$inst getBBox]] x y
    lappend members([nearest_region $x $y $regions]) [list $x $y $iterm]
  }
  set buffers 0
  foreach region $regions {
    set name [lindex $region 0]
    if {[llength $members($name)] == 0} continue
    set k 0
    foreach cluster [leaf_cut $members($name) $max_count $budget_ff] {
      set buffer [odb::dbInst_create $block $master ${prefix}_${name}_$k]
      set net [odb::dbNet_create $block ${prefix}_${name}_${k}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm X] connect $net
      foreach load $cluster {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
      }
      lassign [cluster_centre $cluster] x y
      place_at $buffer $x $y
      incr k
      incr buffers
    }
  }
  return $buffers
}

# DEAD BUFFERS
# The tree builder's repair of long clock wires buffers the port net while it still runs across
# the die to the branch drivers; once the trunk feeds the branch drivers those buffers drive
# nothing (9 sg13g2_buf_16 in release 1.0, 0.37 mW). A buffer below net whose output reaches no
# load is removed with its output net, until none is left. Returns the number removed.
proc remove_dead_clock_buffers {net} {
  set removed 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "" || ![$cell is_buffer]} continue
    set output [$inst findITerm X]
    set out_net [$output getNet]
    if {$out_net eq "NULL"} continue
    incr removed [remove_dead_clock_buffers $out_net]
    set loads 0
    foreach load [$out_net getITerms] { if {[$load getIoType] eq "INPUT"} { incr loads } }
    if {$loads == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      incr removed
    }
  }
  return $removed
}

# EARLY LEAF CELLS
# The tool's tree reaches a few leaf cells through fewer buffers than the rest: in the first full
# run of the leaf stage 43 of 25,708 registers came more than 0.15 ns before the mean at slow, and
# 8 more than 0.25 ns (placement parasitics). Each leaf cell whose registers' mean arrival lies
# more than threshold_ns before the mean of all clk registers gets a buffer of master_name ahead
# of its clock input. Returns the number of buffers added.
proc delay_early_leaves {port_net threshold_ns master_name report_file} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  set leaves {}
  set all {}
  foreach net [clock_tree_nets $port_net] {
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"} continue
      lappend pins "[[$iterm getInst] getName]/CLK"
    }
    if {[llength $pins] == 0} continue
    set driver [driver_of_net $net]
    if {$driver eq ""} continue
    set times [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    lappend all {*}$times
    lappend leaves [list [$driver getInst] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set stream [open $report_file w]
  puts $stream [format "# mean clk register arrival %.3f ns, threshold %.3f ns" $mean $threshold_ns]
  set added 0
  foreach leaf $leaves {
    lassign $leaf inst time
    if {$time >= $mean - $threshold_ns} continue
    set input [$inst findITerm [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL" ? "CLK" : "A"}]]
    set feed [$input getNet]
    set buffer [odb::dbInst_create $block $master clock_late_$added]
    set net [odb::dbNet_create $block clock_late_${added}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $input disconnect
    $input connect $net
    lassign [point_of [$inst getBBox]] x y
    place_at $buffer $x $y
    puts $stream [format "%s %.3f" [$inst getName] $time]
    incr added
  }
  close $stream
  return $added
}

# IDLE GATES UP THEIR TREE
# An idle gate's registers sit one leaf buffer below the gate (build_idle_gate_leaves), so the
# gate's clock input moves up the tool's tree, from the net that feeds it through the buffers
# above, to the node at which its registers' mean arrival comes closest to the mean of the other
# registers of its branch. A move is predicted to shift them by the difference of the two nodes' arrivals;
# each pass measures again. A node takes a gate only while its net has room under its load limit
# and its driver lies within reach_um of the gate, and a climb stops at levels buffers or at the
# branch driver. Returns the number of gates moved in the last pass.
proc feed_idle_gates {port_net gates levels reach_um passes report_file} {
  global dbu
  set reach_dbu [expr {$reach_um * $dbu}]
  set idle_pins {}
  foreach gate $gates {
    lappend idle_pins {*}[branch_register_pins [[$gate findITerm GCLK] getNet]]
  }
  set idle [dict create]
  foreach pin $idle_pins { dict set idle $pin 1 }
  # the other registers of each branch
  set branch_nets {}
  foreach net [clock_tree_nets $port_net] {
    set driver [driver_of_net $net]
    if {$driver ne "" && [string match clock_branch_* [[$driver getInst] getName]]} { lappend branch_nets $net }
  }
  foreach net $branch_nets {
    set others([$net getName]) {}
    foreach pin [branch_register_pins $net] {
      if {![dict exists $idle $pin]} { lappend others([$net getName]) $pin }
    }
  }
  set stream [open $report_file w]
  puts $stream "pass\tgate\tregisters\ttarget_ns\tmean_before_ns\tfeed\tpredicted_ns"
  set moved 0
  for {set pass 0} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    foreach net $branch_nets { set target_of([$net getName]) [mean_arrival $others([$net getName])] }
    set moved 0
    foreach gate $gates {
      set pins [branch_register_pins [[$gate findITerm GCLK] getNet]]
      if {[llength $pins] == 0} continue
      set mean [mean_arrival $pins]
      set input [$gate findITerm CLK]
      set current [driver_of_net [$input getNet]]
      if {$current eq ""} continue
      set now [clock_pin_arrival $current]
      # the branch above the gate
      set up $current
      while {$up ne "" && ![string match clock_branch_* [[$up getInst] getName]]} {
        set above [[$up getInst] findITerm A]
        if {$above eq "NULL"} { set above [[$up getInst] findITerm CLK] }
        if {$above eq "NULL" || [$above getNet] eq "NULL"} { set up ""; break }
        set up [driver_of_net [$above getNet]]
      }
      if {$up eq "" || ![info exists target_of([[$up getNet] getName])]} {
        error "feed_idle_gates: [$gate getName] hangs on no branch"
      }
      set target $target_of([[$up getNet] getName])
      if {$pass == $passes} {
        puts $stream [format "final\t%s\t%d\t%.3f\t%.3f\t-\t-" [$gate getName] [llength $pins] $target $mean]
        continue
      }
      lassign [point_of [$gate getBBox]] gx gy
      # the nodes above: the current feed's driver and the buffers that feed it, up to the branch driver
      set points {}
      set point $current
      for {set level 0} {$level < $levels} {incr level} {
        if {[string match clock_branch_* [[$point getInst] getName]]} break
        set above [[$point getInst] findITerm A]
        if {$above eq "NULL" || [$above getNet] eq "NULL"} break
        set point [driver_of_net [$above getNet]]
        if {$point eq "" || [[[$point getInst] getMaster] findMTerm GCLK] ne "NULL"} break
        lassign [point_of [[$point getInst] getBBox]] px py
        if {abs($px - $gx) + abs($py - $gy) > $reach_dbu} continue
        if {[clock_net_loads [$point getNet]] >= [load_limit [$point getNet]]} continue
        lappend points $point
      }
      set best $current
      set best_error [expr {abs($mean - $target)}]
      foreach point $points {
        set predicted [expr {$mean + [clock_pin_arrival $point] - $now}]
        if {abs($predicted - $target) < $best_error} {
          set best $point
          set best_error [expr {abs($predicted - $target)}]
        }
      }
      set predicted [expr {$mean + [clock_pin_arrival $best] - $now}]
      if {$best ne $current} {
        $input disconnect
        $input connect [$best getNet]
        incr moved
      }
      puts $stream [format "%d\t%s\t%d\t%.3f\t%.3f\t%s\t%.3f" $pass [$gate getName] [llength $pins] $target $mean \
        "[[$best getInst] getName]/[[$best getMTerm] getName]" $predicted]
    }
    if {$pass < $passes} { set last_moved $moved }
  }
  close $stream
  return $last_moved
}

# LATE IDLE GATES
# Where the tree's nets above an idle gate are full, its registers stay late. Such gates, more than
# late_ns after their branch's other registers, are cut by location into groups of up to 8 within
# reach_um. Each group gets a feed buffer of master_name at its centre, and up to 8 feed buffers of
# a branch hang on a root of root_name beside the branch driver, on its net, which comes well
# before the tree's nets. A gate that then comes early takes delay buffers of
# delay_name, each counted as delay_ns, between its output and its leaf buffers, where the clock
# runs only while the gate is enabled. Returns the number of gates fed and of delay buffers.
proc feed_late_idle_gates {port_net gates late_ns reach_um root_name master_name delay_name delay_ns report_file} {
  global block dbu
  set root_master [[ord::get_db] findMaster $root_name]
  set master [[ord::get_db] findMaster $master_name]
  set idle [dict create]
  foreach gate $gates {
    foreach pin [branch_register_pins [[$gate findITerm GCLK] getNet]] { dict set idle $pin 1 }
  }
  estimate_parasitics -placement
  set stream [open $report_file w]
  puts $stream "branch\tgate\tregisters\ttarget_ns\tmean_ns\tfeed"
  set fed 0
  foreach net [clock_tree_nets $port_net] {
    set driver [driver_of_net $net]
    if {$driver eq "" || ![string match clock_branch_* [[$driver getInst] getName]]} continue
    set others {}
    foreach pin [branch_register_pins $net] {
      if {![dict exists $idle $pin]} { lappend others $pin }
    }
    set target [mean_arrival $others]
    set late {}
    foreach gate $gates {
      set up [driver_of_net [[$gate findITerm CLK] getNet]]
      while {$up ne "" && ![string match clock_branch_* [[$up getInst] getName]]} {
        set above [[$up getInst] findITerm A]
        if {$above eq "NULL" || [$above getNet] eq "NULL"} { set up ""; break }
        set up [driver_of_net [$above getNet]]
      }
      if {$up eq "" || [$up getNet] ne $net} continue
      set pins [branch_register_pins [[$gate findITerm GCLK] getNet]]
      if {[llength $pins] == 0} continue
      set mean [mean_arrival $pins]
      if {$mean - $target <= $late_ns} continue
      lappend late [list {*}[point_of [$gate getBBox]] [$gate findITerm CLK]]
      puts $stream [format "%s\t%s\t%d\t%.3f\t%.3f" [[$driver getInst] getName] [$gate getName] [llength $pins] $target $mean]
    }
    if {[llength $late] == 0} continue
    # roots on the branch net, beside the branch driver, each for up to 8 of the branch's groups
    set branch_name [string range [[$driver getInst] getName] [string length clock_branch_] end]
    set roots 0
    set root_net ""
    foreach group [cut_loads $late [expr {int($reach_um * $dbu)}] 8] {
      if {$root_net eq "" || [clock_net_loads $root_net] >= 8} {
        if {[clock_net_loads $net] >= 8} {
          puts $stream "[[$driver getInst] getName]\t-\t[llength $group]\t-\t-\tno room on the branch net"
          continue
        }
        set root [odb::dbInst_create $block $root_master clock_idle_feed_${branch_name}_$roots]
        set root_net [odb::dbNet_create $block clock_idle_feed_${branch_name}_${roots}_net]
        $root_net setSigType CLOCK
        [$root findITerm A] connect $net
        [$root findITerm X] connect $root_net
        lassign [point_of [[$driver getInst] getBBox]] x y
        place_at $root $x $y
        set root_label [$root getName]
        incr roots
      }
      set name ${root_label}_[clock_net_loads $root_net]
      set buffer [odb::dbInst_create $block $master $name]
      set feed_net [odb::dbNet_create $block ${name}_net]
      $feed_net setSigType CLOCK
      [$buffer findITerm A] connect $root_net
      [$buffer findITerm X] connect $feed_net
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $feed_net
        lappend fed_gates [list [$iterm getInst] $target]
        incr fed
      }
      lassign [cluster_centre $group] x y
      place_at $buffer $x $y
      puts $stream "[[$driver getInst] getName]\t-\t[llength $group]\t-\t-\t$name"
    }
  }
  # delay below each fed gate that now comes early, measured again after each pass
  set delay_master [[ord::get_db] findMaster $delay_name]
  set delays 0
  for {set pass 0} {$pass < 2 && [info exists fed_gates]} {incr pass} {
    detailed_placement -max_displacement $::legal_reach
    estimate_parasitics -placement
    foreach entry $fed_gates {
      lassign $entry gate target
      set gated [[$gate findITerm GCLK] getNet]
      set mean [mean_arrival [branch_register_pins $gated]]
      set count [expr {int(floor(($target - $mean) / $delay_ns + 0.5))}]
      puts $stream [format "pad %d\t%s\t-\t%.3f\t%.3f\t%d delay buffers" $pass [$gate getName] $target $mean [expr {max($count, 0)}]]
      lassign [point_of [$gate getBBox]] x y
      for {set i 0} {$i < $count} {incr i} {
        set name clock_idle_delay_$delays
        set delay [odb::dbInst_create $block $delay_master $name]
        set delay_net [odb::dbNet_create $block ${name}_net]
        $delay_net setSigType CLOCK
        foreach iterm [$gated getITerms] {
          if {[$iterm getIoType] ne "INPUT"} continue
          $iterm disconnect
          $iterm connect $delay_net
        }
        [$delay findITerm A] connect $gated
        [$delay findITerm X] connect $delay_net
        place_at $delay $x $y
        incr delays
      }
    }
  }
  close $stream
  return [list $fed $delays]
}
