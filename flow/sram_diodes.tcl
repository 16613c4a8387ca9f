# ANTENNA DIODES AT THE SRAM INPUTS
# An SRAM input's gates and most of the metal that joins them lie inside the macro. The macro's LEF
# gives that metal on Metal2 only (ANTENNAPARTIALMETALAREA 8.9011 um2 over ANTENNAGATEAREA
# 0.20085 um2 at A_ADDR[0]), so check_antennas judges the routed wire with a part of the macro's
# own. Measured on the GDS with the metal and gates inside the macros, release 1.4 had three SRAM
# inputs over the limit on Metal4 (ratios 222 to 250 against 200) that check_antennas passed.
# Each SRAM input whose net a logic cell drives, clock pins included, gets an antenna diode of its
# own beside the pin, joined by the short wire between them; a diode serves one pin, even where
# two pins share a net. A pin whose net a tie cell drives is left out: the tie cell's output
# drives at most eight neighbouring loads (flow/place.tcl) and serves as their diode.
# The procedure is safe to run again after any netlist edit: a pin gets a diode only when no
# diode on its present net that serves no other pin lies within sram_diode_reach of it.

# the diode sits this far outside the macro's edge before legalization (um)
set sram_diode_gap 6.0
# a diode on the pin's net within this distance of the pin serves it (um)
set sram_diode_reach 30.0

# a logic cell with no signal input drives a constant
proc drives_constant {iterm} {
  foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { return 0 }
  }
  return 1
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {OUTPUT INOUT}} { return $iterm }
  }
  return ""
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Adds the missing diodes and returns their number; with add 0 it adds none and returns the number
# of SRAM inputs that lack one. Writes one line per SRAM input to report_file.
proc protect_sram_inputs {label report_file {add 1}} {
  global sram_master antenna_cell sram_diode_gap sram_diode_reach
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set diode_master [$db findMaster $antenna_cell]
  if {$diode_master eq "NULL"} { error "sram_diodes: no master $antenna_cell" }
  set diode_pin ""
  foreach mterm [$diode_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { set diode_pin [$mterm getName] }
  }
  set gap [expr {round($sram_diode_gap * $dbu)}]
  set reach [expr {$sram_diode_reach * $dbu}]
  set diode_w [$diode_master getWidth]
  set diode_h [$diode_master getHeight]
  set added 0
  set served 0
  set tied 0
  set index 0
  while {[$block findInst "sram_diode_${label}_$index"] ne "NULL"} { incr index }
  set stream [open $report_file w]
  puts $stream "# SRAM input, net, state (added, missing, served by a diode within $sram_diode_reach um, tied), diode"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getIoType] ne "INPUT"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set driver [net_driver $net]
      if {$driver ne "" && [drives_constant $driver]} {
        incr tied
        puts $stream "$pin_name [$net getName] tied [[$driver getInst] getName]"
        continue
      }
      lassign [box_centre [$iterm getBBox]] px py
      set near ""
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
        if {[info exists claimed([$load_inst getName])]} continue
        lassign [$load_inst getLocation] dx dy
        set distance [expr {hypot($dx + $diode_w / 2 - $px, $dy + $diode_h / 2 - $py)}]
        if {$distance <= $reach} {
          set near [$load_inst getName]
          set claimed($near) 1
          break
        }
      }
      if {$near ne ""} {
        incr served
        puts $stream "$pin_name [$net getName] served $near"
        continue
      }
      if {!$add} {
        incr added
        puts $stream "$pin_name [$net getName] missing -"
        continue
      }
      # outside the macro's nearest edge, level with the pin
      set to_west [expr {$px - [$macro_box xMin]}]
      set to_east [expr {[$macro_box xMax] - $px}]
      set to_south [expr {$py - [$macro_box yMin]}]
      set to_north [expr {[$macro_box yMax] - $py}]
      set nearest [lindex [lsort -integer -index 1 [list [list west $to_west] [list east $to_east] \
        [list south $to_south] [list north $to_north]]] 0 0]
      switch $nearest {
        west  { set x [expr {[$macro_box xMin] - $gap - $diode_w}]; set y [expr {$py - $diode_h / 2}] }
        east  { set x [expr {[$macro_box xMax] + $gap}]; set y [expr {$py - $diode_h / 2}] }
        south { set x [expr {$px - $diode_w / 2}]; set y [expr {[$macro_box yMin] - $gap - $diode_h}] }
        north { set x [expr {$px - $diode_w / 2}]; set y [expr {[$macro_box yMax] + $gap}] }
      }
      set name "sram_diode_${label}_$index"
      incr index
      set diode [odb::dbInst_create $block $diode_master $name]
      $diode setLocation $x $y
      $diode setOrient R0
      $diode setPlacementStatus PLACED
      [$diode findITerm $diode_pin] connect $net
      set claimed($name) 1
      incr added
      puts $stream "$pin_name [$net getName] added $name"
    }
  }
  close $stream
  set verb [expr {$add ? "diodes added" : "SRAM inputs without a diode"}]
  puts "sram_diodes ($label): $added $verb, $served SRAM inputs served by a diode, $tied tied"
  return $added
}
