# BACK-END SET-UP
# Sourced by flow/cts.tcl, flow/route.tcl, flow/eco.tcl and flow/views.tcl: the back end's paths
# and settings, the two-corner timing views with the flow's constraints, the wire models, the
# cells that repair may not use, the routing layers and their global-route adjustments, and the
# parasitic extraction. Sourcing it reads nothing; the procedures below do.
source [file join [file dirname [info script]] config.tcl]
set back_dir [setting BACK_DIR $root_dir/build/back]
set_thread_count [setting BACK_THREADS 4]
file mkdir $back_dir/reports
# Legalization may move a cell this far (um, x and y): clock and repair buffers that land on a
# macro or the keep-out must reach the next free row.
set legal_reach [setting BACK_LEGAL_REACH {600 600}]
set flow_sdc $back_dir/sdc/flow.sdc
set flow_corners {slow fast}
set setup_margin [setting BACK_SETUP_MARGIN 0.1]
# 0.03 ns left nothing at sign-off on this kit.
set hold_margin [setting BACK_HOLD_MARGIN 0.06]
set antenna_cell sg13g2_antennanp
source [file join [file dirname [info script]] sram_diodes.tcl]
# The clock gates belong to their wrappers, and sighold is a bus keeper.
set repair_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# TIMING VIEWS
# Both corners in one session, each a scene of the one mode 'flow' (build/back/sdc/flow.sdc,
# written by flow/cts.tcl). With tree_built, '::clock_tree_built' is set and the placement's
# wires are estimated before the constraints are read: the port budgets then take as reference
# the register whose clock arrival, with wires, is nearest the mean.
proc read_flow_views {db_file tree_built} {
  global cell_libs sram_libs flow_corners flow_sdc rc_script signal_layers repair_dont_use
  foreach corner $flow_corners {
    read_liberty $cell_libs($corner)
    read_liberty $sram_libs($corner)
  }
  read_db $db_file
  set_mode flow
  foreach corner $flow_corners {
    define_scene $corner -mode flow \
      -liberty [list [file rootname [file tail $cell_libs($corner)]] [file rootname [file tail $sram_libs($corner)]]]
  }
  source $rc_script
  set_fitted_layer_caps
  set_routing_layers -signal [join $signal_layers -] -clock Metal3-Metal5
  set_dont_use $repair_dont_use
  # Metal2 and Metal3 carry the cell and macro pins: the adjustments of flow/config.tcl, which
  # placement's congestion check also uses.
  route_adjustments
  if {$tree_built} {
    set ::clock_tree_built 1
    estimate_parasitics -placement
  }
  read_sdc $flow_sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
}

# WIRE CAPACITANCE
# The signal layers' fitted capacitance of flow/config.tcl in place of the platform's, for each
# scene, scaled by corner as extraction scales it. Resistance stays the platform's.
proc set_fitted_layer_caps {} {
  global layer_cap_slow extraction_scale flow_corners
  set tech [ord::get_db_tech]
  foreach corner $flow_corners {
    set scene [sta::find_scene $corner]
    set scale [expr {[dict get $extraction_scale $corner] / [dict get $extraction_scale slow]}]
    dict for {name ff_per_um} $layer_cap_slow {
      set layer [$tech findLayer $name]
      est::set_layer_rc_cmd $layer $scene [est::layer_resistance $layer $scene] [expr {$ff_per_um * 1e-9 * $scale}]
    }
  }
}

# SLACK
# Setup and hold WNS and TNS at each corner (ns), appended to a stage's file and printed.
proc timing_summary {file label} {
  global flow_corners
  set line [format "%-18s" $label]
  foreach corner $flow_corners {
    set scene [sta::find_scene $corner]
    foreach {kind min_max} {setup max hold min} {
      append line [format " %s_%s_wns %s %s_%s_tns %s" $kind $corner \
        [sta::format_time [sta::worst_slack_scene $scene $min_max] 3] $kind $corner \
        [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 3]]
    }
  }
  set stream [open $file a]
  puts $stream $line
  close $stream
  puts "timing: $line"
}

# EXTRACTION
# As sign-off extracts: the kit's nominal rules with the technology LEF's cut resistances,
# capacitance scaled by 1.12 at the slow corner, 1.0 at the typical and 0.88 at the fast one.
# Writes STEM_CORNER.spef for each corner named and returns the files.
proc extract_corner_spefs {stem corners} {
  global tech_lef platform_dir extraction_scale
  set stream [open $tech_lef]
  set lef_text [regsub -all -line {#.*$} [read $stream] ""]
  close $stream
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set name [$layer getName]
    if {[regexp "\nLAYER $name\n(.*?)\nEND $name" $lef_text -> body] && [regexp {RESISTANCE\s+([\d.]+)} $body -> ohms]} {
      $layer setResistance $ohms
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef ${stem}_nominal.spef
  set stream [open ${stem}_nominal.spef]
  set text [read $stream]
  close $stream
  file delete ${stem}_nominal.spef
  set files {}
  foreach corner $corners {
    set scale [dict get $extraction_scale $corner]
    set file ${stem}_$corner.spef
    set stream [open $file w]
    puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $stream
    lappend files $file
  }
  return $files
}

# Extraction drops the detailed router's patches from the database in memory, so a stage that
# writes its database after extracting takes the parasitics from a session of its own.
proc extract_in_own_session {db_file stem corners} {
  global root_dir
  exec env EXTRACT_DB=$db_file EXTRACT_STEM=$stem EXTRACT_CORNERS=$corners \
    openroad -no_init -exit -log ${stem}_extract.log $root_dir/flow/extract.tcl >@ stdout 2>@ stderr
  set files {}
  foreach corner $corners { lappend files ${stem}_$corner.spef }
  return $files
}

# CELL COUNT
# Instances by kind, for each stage's report: what the stage added shows against the last one.
proc cell_counts {} {
  set counts [dict create all 0 buffers 0 inverters 0 delay 0 clock_gates 0 flops 0 ties 0 antennas 0 fill 0 macros 0]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    dict incr counts all
    if {[$master isBlock]} {
      dict incr counts macros
    } elseif {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
      dict incr counts fill
    } elseif {[string match sg13g2_antenna* $name]} {
      dict incr counts antennas
    } elseif {[string match sg13g2_tie* $name]} {
      dict incr counts ties
    } elseif {[string match sg13g2_dlygate* $name]} {
      dict incr counts delay
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
      dict incr counts clock_gates
    } elseif {[$master findMTerm CLK] ne "NULL"} {
      dict incr counts flops
    } else {
      set cell [sta::find_liberty_cell $name]
      if {$cell ne "" && [$cell is_buffer]} {
        dict incr counts buffers
      } elseif {$cell ne "" && [$cell is_inverter]} {
        dict incr counts inverters
      }
    }
  }
  return $counts
}
proc report_cell_counts {file label} {
  set line [format "%-18s" $label]
  dict for {kind count} [cell_counts] { append line " $kind $count" }
  set stream [open $file a]
  puts $stream $line
  close $stream
  puts "cells: $line"
}
