# FLAT TIMING AT THE BLOCK'S PORTS, FOR THE LIBERTY CHECK
# One corner per session. Reads the final database with that corner's Liberty and the views'
# extracted parasitics, and the functional SDC as flow/views.tcl reads it for the timing model:
# no port driver, no port delay, no port load. Picks up to four inputs and four outputs on each
# edge of the block (evenly spaced along the edge; clock ports left out) and measures, as
# write_timing_model defines its arcs:
#   setup           max over endpoints of (data arrival - capture clock latency + setup of the check)
#   hold            max over endpoints of (capture clock latency - data arrival + hold of the check)
#   clock_to_output latest arrival at the output after the clock edge at the clock port, with
#                   the SDC's port load on the output (the early arrival is written as
#                   clock_to_output_min)
# for each transition at the port and each clock (the launching clock for outputs), both without derates (as the model's
# clock-to-output is made) and with the SDC's derates (as its setup and hold are made, flow/views.tcl). Writes a header
# with the load and the derates, then one line a figure:
#   port edge kind transition clock value_ns value_with_derates_ns endpoints
# Settings (environment): LIBERTY_CORNER (slow, typ, fast), LIBERTY_DB, LIBERTY_SPEF,
# LIBERTY_FLAT (output), LIBERTY_THREADS (default 2), LIBERTY_PER_EDGE (default 4).
source [file join [file dirname [info script]] .. flow config.tcl]
set corner $::env(LIBERTY_CORNER)
set_thread_count [setting LIBERTY_THREADS 2]
set per_edge [setting LIBERTY_PER_EDGE 4]
foreach name {LIBERTY_DB LIBERTY_SPEF} {
  if {![file exists $::env($name)]} { error "liberty_flat: no $name file $::env($name)" }
}
read_liberty $cell_libs($corner)
read_liberty $sram_libs($corner)
read_db $::env(LIBERTY_DB)
read_spef $::env(LIBERTY_SPEF)
set ::clock_tree_built 1

# The SDC without its port figures; its port load is kept aside as the load to measure at.
set ::sdc_loads {}
# Its derates are kept aside as well, for the figures as a top level reads the model.
set ::sdc_derates {}
foreach command {set_driving_cell set_input_delay set_output_delay set_load set_timing_derate} {
  rename $command sdc_$command
}
proc set_driving_cell {args} {}
proc set_input_delay {args} {}
proc set_output_delay {args} {}
proc set_load {args} { lappend ::sdc_loads $args }
proc set_timing_derate {args} {
  lappend ::sdc_derates $args
  sdc_set_timing_derate {*}$args
}
read_sdc $root_dir/constraints/func.sdc
foreach command {set_driving_cell set_input_delay set_output_delay set_load set_timing_derate} {
  rename $command {}
  rename sdc_$command $command
}
# One early and one late factor, on cells and nets alike, or the top level's reading is not defined here.
set derate(early) {}
set derate(late) {}
foreach arguments $::sdc_derates {
  set side [expr {"-early" in $arguments ? "early" : "-late" in $arguments ? "late" : ""}]
  set factor [lindex $arguments end]
  if {$side eq "" || ![string is double -strict $factor] || [llength $arguments] != 3
      || [lindex $arguments 1] ni {-cell_delay -net_delay}} {
    error "liberty_flat: derate 'set_timing_derate $arguments' is not handled"
  }
  lappend derate($side) $factor
}
foreach side {early late} {
  if {[llength [lsort -unique $derate($side)]] != 1} { error "liberty_flat: $side derates '$derate($side)', one value expected" }
  set derate($side) [lindex $derate($side) 0]
}
set loads {}
foreach arguments $::sdc_loads {
  foreach word $arguments {
    if {[string is double -strict $word]} { lappend loads $word }
  }
}
if {[llength [lsort -unique $loads]] != 1} { error "liberty_flat: the SDC sets loads '$loads', one value expected" }
set load [lindex $loads 0]

# PORTS BY EDGE
set block [ord::get_db_block]
set die [$block getDieArea]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
array set picked {}
foreach direction {INPUT OUTPUT} {
  foreach edge {west east south north} { set found($direction,$edge) {} }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [$bterm getIoType]
  if {$direction ni {INPUT OUTPUT} || [$bterm getSigType] ne "SIGNAL" || $name in $clock_ports} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along [$box yMin]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along [$box yMin]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along [$box xMin]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along [$box xMin]
  } else {
    error "liberty_flat: port $name lies off the edges"
  }
  lappend found($direction,$edge) [list $along $name]
}
set inputs {}
set outputs {}
foreach direction {INPUT OUTPUT} {
  foreach edge {west east south north} {
    set ports [lsort -integer -index 0 $found($direction,$edge)]
    set count [llength $ports]
    set chosen {}
    for {set i 0} {$i < min($per_edge, $count)} {incr i} {
      set index [expr {$per_edge > 1 && $count > 1 ? round($i * ($count - 1) / double(min($per_edge, $count) - 1)) : 0}]
      lappend chosen [lindex $ports $index 1]
    }
    foreach name [lsort -unique $chosen] {
      set edge_of($name) $edge
      if {$direction eq "INPUT"} { lappend inputs $name } else { lappend outputs $name }
    }
    puts "liberty_flat: $edge edge, [string tolower $direction]s: $count, measured: [lsort -unique $chosen]"
  }
}
if {![llength $inputs] || ![llength $outputs]} { error "liberty_flat: no input or no output to measure" }

# MEASUREMENT
# Paths from or to one port, for one clock, worst per endpoint.
proc path_ends {args} {
  return [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1]
}
proc measure {label} {
  global inputs outputs load figures
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach port $inputs { set_input_delay 0 -clock $clock [get_ports $port] }
    foreach port $outputs {
      set_output_delay 0 -clock $clock [get_ports $port]
      set_load $load [get_ports $port]
    }
    foreach port $inputs {
      foreach rf {rise fall} {
        foreach {kind min_max} {setup max hold min} {
          set worst ""
          set endpoints 0
          foreach end [path_ends -${rf}_from [get_ports $port] -path_delay $min_max] {
            if {[$end is_output_delay] || [$end is_path_delay] || [$end is_unconstrained]} continue
            if {[get_name [$end target_clk]] ne $clock_name} continue
            set arrival [$end data_arrival_time]
            set latency [$end target_clk_delay]
            set margin [$end margin]
            set value [expr {$kind eq "setup" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
            if {$worst eq "" || $value > $worst} { set worst $value }
            incr endpoints
          }
          if {$worst ne ""} { dict set figures $port $kind $rf $clock_name $label [list $worst $endpoints] }
        }
      }
    }
    foreach port $outputs {
      foreach rf {rise fall} {
        foreach {kind min_max} {clock_to_output max clock_to_output_min min} {
          set ends [path_ends -from $clock -${rf}_to [get_ports $port] -path_delay $min_max]
          foreach end $ends {
            if {![$end is_output_delay] || [get_name [$end target_clk]] ne $clock_name} continue
            dict set figures $port $kind $rf $clock_name $label [list [$end data_arrival_time] 1]
          }
        }
      }
    }
    foreach port $inputs { unset_input_delay -clock $clock_name [get_ports $port] }
    foreach port $outputs { unset_output_delay -clock $clock_name [get_ports $port] }
  }
}
set figures {}
measure derated
unset_timing_derate
measure plain

set stream [open $::env(LIBERTY_FLAT) w]
puts $stream "# Flat timing of $::env(LIBERTY_DB) at $corner with $::env(LIBERTY_SPEF), written by scripts/liberty_flat.tcl;\
  load [format %.4f $load] pF; derates early $derate(early) late $derate(late)."
puts $stream "# port edge kind transition clock value_ns value_with_derates_ns endpoints"
foreach port [concat $inputs $outputs] {
  if {![dict exists $figures $port]} {
    puts $stream [format "%s %s none - - - - 0" $port $edge_of($port)]
    continue
  }
  dict for {kind by_rf} [dict get $figures $port] {
    dict for {rf by_clock} $by_rf {
      dict for {clock_name by_label} $by_clock {
        if {![dict exists $by_label plain] || ![dict exists $by_label derated]} {
          error "liberty_flat: $port $kind $rf $clock_name measured with derates or without only"
        }
        lassign [dict get $by_label plain] plain endpoints
        lassign [dict get $by_label derated] derated -
        puts $stream [format "%s %s %s %s %s %.5f %.5f %d" $port $edge_of($port) $kind $rf $clock_name \
          [expr {$plain * 1e9}] [expr {$derated * 1e9}] $endpoints]
      }
    }
  }
}
close $stream
puts "liberty_flat: load [format %.4f $load] pF, [llength $inputs] inputs and [llength $outputs] outputs measured: $::env(LIBERTY_FLAT)"
