# SUPPLY NOTCHES ON METAL5
# The grid stage lands each rail's via stack on Metal5 wherever a TopMetal1 strap crosses the rail.
# Beside a macro's Metal5 strap such a landing can stand closer to the strap of the same net than
# the layer's spacing table allows: 0.005 to 0.205 um against the minimum of 0.21 um (M5.b), or
# exactly 0.21 um beside the 2.81 um strap over the landing's 3.16 um, where a line wider than
# 0.39 um with a parallel run of more than 1.0 um needs 0.24 um (M5.e; three such markers on release
# 1.4, at the macros of slices 0, 1 and 12). Each gap between a strap and a via's Metal5 box of the
# same supply net that is narrower than the table's spacing for the wider of the two shapes and
# their common span is filled with Metal5 over that span, which joins them into one shape. The grid
# stage fills them before any signal is routed, so that the router spaces its wires from the joined
# shape. The finish runs the same fill again and reports what it adds.
proc fill_supply_notches {layer_name report_file} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  # the widest spacing of the table bounds the search around a strap
  set spacing [$layer getSpacing]
  set table [$layer hasV55SpacingRules]
  if {$table} { set spacing [expr {max($spacing, [$layer findV55Spacing 1000000000 1000000000])}] }
  set cell 10000
  set stream [open $report_file w]
  puts $stream "# net x_min y_min x_max y_max gap spacing (um): $layer_name added between a strap and a via box closer than the spacing table allows"
  set added 0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    set straps {}
    array unset grid
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} { set via [$box getTechVia] }
          lassign [$box getViaXY] x0 y0
          foreach shape [$via getBoxes] {
            set shape_layer [$shape getTechLayer]
            if {$shape_layer eq "NULL" || [$shape_layer getName] ne $layer_name} continue
            set rect [list [expr {[$shape xMin] + $x0}] [expr {[$shape yMin] + $y0}] \
              [expr {[$shape xMax] + $x0}] [expr {[$shape yMax] + $y0}]]
            lassign $rect x1 y1 x2 y2
            for {set i [expr {$x1 / $cell}]} {$i <= $x2 / $cell} {incr i} {
              for {set j [expr {$y1 / $cell}]} {$j <= $y2 / $cell} {incr j} {
                lappend grid($i,$j) $rect
              }
            }
          }
        } elseif {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set fills {}
    foreach strap $straps {
      lassign $strap sx1 sy1 sx2 sy2
      for {set i [expr {($sx1 - $spacing) / $cell}]} {$i <= ($sx2 + $spacing) / $cell} {incr i} {
        for {set j [expr {($sy1 - $spacing) / $cell}]} {$j <= ($sy2 + $spacing) / $cell} {incr j} {
          if {![info exists grid($i,$j)]} continue
          foreach rect $grid($i,$j) {
            lassign $rect vx1 vy1 vx2 vy2
            set x_overlap [expr {min($sx2, $vx2) - max($sx1, $vx1)}]
            set y_overlap [expr {min($sy2, $vy2) - max($sy1, $vy1)}]
            # the wider shape's width, across its length
            set width [expr {max(min($sx2 - $sx1, $sy2 - $sy1), min($vx2 - $vx1, $vy2 - $vy1))}]
            set fill {}
            set gap 0
            if {$x_overlap > 0 && $vy1 > $sy2} {
              set gap [expr {$vy1 - $sy2}]
              set run $x_overlap
              set fill [list [expr {max($sx1, $vx1)}] $sy2 [expr {min($sx2, $vx2)}] $vy1]
            } elseif {$x_overlap > 0 && $sy1 > $vy2} {
              set gap [expr {$sy1 - $vy2}]
              set run $x_overlap
              set fill [list [expr {max($sx1, $vx1)}] $vy2 [expr {min($sx2, $vx2)}] $sy1]
            } elseif {$y_overlap > 0 && $vx1 > $sx2} {
              set gap [expr {$vx1 - $sx2}]
              set run $y_overlap
              set fill [list $sx2 [expr {max($sy1, $vy1)}] $vx1 [expr {min($sy2, $vy2)}]]
            } elseif {$y_overlap > 0 && $sx1 > $vx2} {
              set gap [expr {$sx1 - $vx2}]
              set run $y_overlap
              set fill [list $vx2 [expr {max($sy1, $vy1)}] $sx1 [expr {min($sy2, $vy2)}]]
            }
            if {$fill eq ""} continue
            set needed [expr {$table ? [$layer findV55Spacing $width $run] : [$layer getSpacing]}]
            if {$gap >= $needed} continue
            # a gap that an earlier fill covers is joined already
            set covered 0
            lassign $fill fx1 fy1 fx2 fy2
            foreach other $straps {
              lassign $other ox1 oy1 ox2 oy2
              if {$ox1 <= $fx1 && $oy1 <= $fy1 && $ox2 >= $fx2 && $oy2 >= $fy2} {
                set covered 1
                break
              }
            }
            if {!$covered} { dict set fills $fill [list $gap $needed] }
          }
        }
      }
    }
    if {[dict size $fills] == 0} continue
    set swire [odb::dbSWire_create $net ROUTED]
    foreach {fill figures} $fills {
      lassign $fill x1 y1 x2 y2
      lassign $figures gap needed
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
      incr added
      set dbu [expr {double([$block getDbUnitsPerMicron])}]
      puts $stream [format "%s %.3f %.3f %.3f %.3f %.3f %.3f" [$net getName] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] \
        [expr {$x2 / $dbu}] [expr {$y2 / $dbu}] [expr {$gap / $dbu}] [expr {$needed / $dbu}]]
    }
  }
  close $stream
  return $added
}
