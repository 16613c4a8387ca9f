# Leaf clock nets of a routed database, for scripts/leaf_wire_load.py: each net that drives a
# register's clock pin, with its driver's kind (a clock gate copy or a leaf buffer), its load
# count, the star length from its loads' box centre to each load (as flow/clock_structure.tcl
# estimates it) and the largest clock-pin transition at typical on the given extraction.
# Environment: LEAF_DB (database), LEAF_SPEF (typical SPEF), LEAF_OUT (tab-separated output).
source [file join [file dirname [info script]] .. flow back_common.tcl]
foreach name {LEAF_DB LEAF_SPEF LEAF_OUT} {
  if {![info exists ::env($name)]} { error "leaf_wire_load: $name is not set" }
}
read_liberty $cell_libs(typ)
read_liberty $sram_libs(typ)
read_db $::env(LEAF_DB)
read_spef $::env(LEAF_SPEF)
set ::clock_tree_built 1
read_sdc $root_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LEAF_OUT) w]
puts $out "net\tkind\tloads\tstar_um\tslew_ns"
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  set clock_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
      continue
    }
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
      lappend clock_pins "[$inst getName]/CLK"
    }
  }
  if {$driver eq "" || [llength $clock_pins] == 0} continue
  set kind [expr {[[[$driver getInst] getMaster] findMTerm GCLK] ne "NULL" ? "gate" : "buffer"}]
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set cx [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  set star 0
  foreach load $loads { incr star [expr {abs([lindex $load 0] - $cx) + abs([lindex $load 1] - $cy)}] }
  set slew 0.0
  foreach pin $clock_pins { set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}] }
  puts $out [format "%s\t%s\t%d\t%.2f\t%.4f" [$net getName] $kind [llength $loads] [expr {$star / double($dbu)}] $slew]
  incr count
}
close $out
if {$count == 0} { error "leaf_wire_load: no leaf clock net in $::env(LEAF_DB)" }
puts "leaf_wire_load: $count leaf clock nets"
