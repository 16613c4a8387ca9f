source [file join [file dirname [info script]] back_common.tcl]
set final_dir [setting BACK_FINAL_DIR $root_dir/build/final]
file mkdir $final_dir

read_db $back_dir/eco2.odb

# FILL
# Plain fill only: the kit's decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_design_area

# SUPPLY NOTCHES ON METAL5
# The grid stage lands each rail's via stack on Metal5 wherever a TopMetal1 strap crosses the rail;
# beside a macro's Metal5 strap such a landing can stand closer than Metal5's minimum spacing to the
# strap of the same net (0.005 to 0.205 um at the macro corners; 19 M5.b markers in sign-off's drc
# of the closing ECO's first pass, runs/closure_eco2.rst). Each such gap between a strap and a via's
# Metal5 box of the same supply net is filled with Metal5 over their common span, which joins them
# into one shape. The cause lies in the grid stage and is fixed there in the next full pass.
proc fill_supply_notches {layer_name report_file} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set spacing [$layer getSpacing]
  set cell 10000
  set stream [open $report_file w]
  puts $stream "# net x_min y_min x_max y_max (um): Metal5 added between a strap and a via box closer than [expr {$spacing / double([$block getDbUnitsPerMicron])}] um"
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
            set fill {}
            if {$x_overlap > 0 && $vy1 > $sy2 && $vy1 - $sy2 < $spacing} {
              set fill [list [expr {max($sx1, $vx1)}] $sy2 [expr {min($sx2, $vx2)}] $vy1]
            } elseif {$x_overlap > 0 && $sy1 > $vy2 && $sy1 - $vy2 < $spacing} {
              set fill [list [expr {max($sx1, $vx1)}] $vy2 [expr {min($sx2, $vx2)}] $sy1]
            } elseif {$y_overlap > 0 && $vx1 > $sx2 && $vx1 - $sx2 < $spacing} {
              set fill [list $sx2 [expr {max($sy1, $vy1)}] $vx1 [expr {min($sy2, $vy2)}]]
            } elseif {$y_overlap > 0 && $sx1 > $vx2 && $sx1 - $vx2 < $spacing} {
              set fill [list $vx2 [expr {max($sy1, $vy1)}] $sx1 [expr {min($sy2, $vy2)}]]
            }
            if {$fill ne ""} { dict set fills $fill 1 }
          }
        }
      }
    }
    if {[dict size $fills] == 0} continue
    set swire [odb::dbSWire_create $net ROUTED]
    foreach fill [dict keys $fills] {
      lassign $fill x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
      incr added
      set dbu [expr {double([$block getDbUnitsPerMicron])}]
      puts $stream [format "%s %.3f %.3f %.3f %.3f" [$net getName] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] \
        [expr {$x2 / $dbu}] [expr {$y2 / $dbu}]]
    }
  }
  close $stream
  return $added
}
puts "finish: [fill_supply_notches Metal5 $back_dir/reports/finish_notches.txt] supply notches filled on Metal5"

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
