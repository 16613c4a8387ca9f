source [file join [file dirname [info script]] back_common.tcl]
set final_dir [setting BACK_FINAL_DIR $root_dir/build/final]
set views_dir [setting BACK_VIEWS_DIR $root_dir/build/views]
# block: LEF abstract and netlist; slow, typ, fast: that corner's SPEF, and the tool's timing model
# with the setup and hold figures (build/back/liberty) from which flow/views.mk makes its Liberty;
# sdc: the resolved SDC of the mode BACK_MODE (func, shift, bist), after the three corners.
set view [setting BACK_VIEW block]
file mkdir $views_dir

# KEEP-OUT
# The placement blockage that the floorplan made, with an obstruction of the same box on each
# layer of keepout_layers (flow/config.tcl); stops when the database holds anything else.
proc keepout_from_database {block} {
  global keepout_layers
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} {
    error "views: [llength $blockages] placement blockages, the keep-out's one expected"
  }
  set box [[lindex $blockages 0] getBBox]
  set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach layer_name $keepout_layers {
    set found 0
    foreach obstruction [$block getObstructions] {
      set obox [$obstruction getBBox]
      if {[[$obox getTechLayer] getName] ne $layer_name} continue
      if {[list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]] eq $keepout} { set found 1 }
    }
    if {!$found} { error "views: no obstruction on $layer_name over the keep-out $keepout (dbu)" }
  }
  return $keepout
}

if {$view eq "block"} {
  read_liberty $cell_libs(typ)
  read_liberty $sram_libs(typ)
  read_db $final_dir/$top.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # LEF ABSTRACT
  # The tool obstructs each used layer over the whole block, keep-out included; the committed
  # script cuts every obstruction around the keep-out read here from the database. Pins, the
  # ten TopMetal2 taps (VDD and VSS) among them, are the tool's.
  set keepout_file $views_dir/${top}_keepout.txt
  set stream [open $keepout_file w]
  puts $stream "# Keep-out of $final_dir/$top.odb: its placement blockage and its obstructions on $keepout_layers."
  puts $stream [format "keepout_um %.3f %.3f %.3f %.3f" {*}[lmap value [keepout_from_database $block] {expr {$value / double($dbu)}}]]
  close $stream
  write_abstract_lef -bloat_occupied_layers $views_dir/${top}_abstract.lef
  exec python3 $root_dir/scripts/lef_cut_keepout.py $views_dir/${top}_abstract.lef $keepout_file \
    $views_dir/$top.lef >@ stdout 2>@ stderr

  # NETLIST
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views_dir/$top.v
  exit
}

if {$view eq "sdc"} {
  # RESOLVED SDC
  # The mode's SDC read on the final database with the three corners' extracted parasitics, one
  # scene each, and written back by the tool: clocks, case analysis, port budgets with the
  # reference pins that at_mean_arrival chose over the three corners, loads, drivers, derates and
  # exceptions, with no source command. A comment states the clock arrivals that the budgets
  # count from.
  set mode [setting BACK_MODE func]
  set corners {slow typ fast}
  foreach corner $corners {
    read_liberty $cell_libs($corner)
    read_liberty $sram_libs($corner)
  }
  read_db $final_dir/$top.odb
  set_mode $mode
  foreach corner $corners {
    define_scene $corner -mode $mode \
      -liberty [list [file rootname [file tail $cell_libs($corner)]] [file rootname [file tail $sram_libs($corner)]]]
  }
  foreach corner $corners {
    set spef $views_dir/${top}_$corner.spef
    if {![file exists $spef]} { error "views: no $spef; the corner sessions write it first" }
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $root_dir/constraints/$mode.sdc
  set body $views_dir/${top}_$mode.sdc.body
  write_sdc -no_timestamp $body

  # Each clock's arrival at its reference pin and the mean over its registers, per corner: the
  # pins that at_mean_arrival chose, as /opt/signoff/sdc.tcl records them in ::clock_arrival::chosen,
  # and that file's own procedures for the arrivals. Without that record the session stops.
  set notes {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set pin $::clock_arrival::chosen($key)
    set figures {}
    foreach corner $corners {
      # mean_clock_arrival brings the arrivals up to date; the pin's own arrival is read after it
      set mean [mean_clock_arrival $clock $corner]
      set at_pin [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $at_pin $clock $corner]} { error "views: no $clock arrival at $label at $corner: $at_pin" }
      set at [sta::time_sta_ui [dict get $at_pin $clock $corner]]
      lappend figures [format "%s %.3f ns (mean %.3f ns)" $corner $at $mean]
    }
    lappend notes "# $clock: budgets count from the clock arrival at $label:"
    lappend notes "#   [join $figures {, }]"
  }
  if {![llength $notes]} { error "views: the $mode SDC chose no reference pin; is the clock tree built?" }
  set stream [open $body]
  set text [read $stream]
  close $stream
  file delete $body
  set stream [open $views_dir/${top}_$mode.sdc w]
  puts $stream "# Mode $mode of $top, written by flow/views.tcl from constraints/$mode.sdc (which sources"
  puts $stream "# constraints/common.sdc) on $final_dir/$top.odb with the extracted parasitics of the slow,"
  puts $stream "# typ and fast corners. Every reference is resolved; no file is sourced."
  puts $stream "# Port budgets count from the clock arrival at one register's clock pin (set_input_delay and"
  puts $stream "# set_output_delay -reference_pin), the register nearest the mean arrival at every corner."
  puts $stream "# Clock arrivals after the edge at the clock port, midway between early and late, with this SDC's"
  puts $stream "# driving cell on the clock port, its derates, propagated clocks and extracted parasitics:"
  foreach line $notes { puts $stream $line }
  puts -nonewline $stream $text
  close $stream
  exit
}

# One session for each corner's timing model: with several corners loaded, the fast model
# takes the slow corner's clock-to-output and hides hold misses at the top level.
set corner $view
read_liberty $cell_libs($corner)
read_liberty $sram_libs($corner)
read_db $final_dir/$top.odb
set ::clock_tree_built 1

# PARASITICS
# As sign-off extracts them (flow/back_common.tcl), for this corner alone.
set spef [extract_corner_spefs $views_dir/$top [list $corner]]

# CONSTRAINTS
# The model counts no port driver, so that the top level's own driver is not counted twice. The
# SDC's port delays and loads are left out as well: write_timing_model sets them aside, and the
# measurement below sets its own. The derates are kept and recorded for the figures' header.
set sdc_derates {}
foreach command {set_driving_cell set_input_delay set_output_delay set_load set_timing_derate} {
  rename $command sdc_$command
}
proc set_driving_cell {args} {}
proc set_input_delay {args} {}
proc set_output_delay {args} {}
proc set_load {args} {}
proc set_timing_derate {args} {
  lappend ::sdc_derates "set_timing_derate $args"
  sdc_set_timing_derate {*}$args
}
read_sdc $root_dir/constraints/func.sdc
foreach command {set_driving_cell set_input_delay set_output_delay set_load set_timing_derate} {
  rename $command {}
  rename sdc_$command $command
}
if {![llength $sdc_derates]} { error "views: constraints/func.sdc sets no derate" }
read_spef $spef

# TIMING MODEL
# The tool's model, with every arc timed without derates: write_timing_model sets the SDC's
# derates aside. scripts/liberty_merge_checks.py (flow/views.mk) makes the hand-off model from it.
set model_dir $back_dir/liberty
file mkdir $model_dir
write_timing_model -library_name ${top}_$corner -cell_name $top $model_dir/${top}_${corner}_tool.lib
report_worst_slack -max
report_worst_slack -min

# SETUP AND HOLD WITH DERATES
# A top level derates a model's delay arcs but never its setup and hold, so the block's own derates
# on the paths behind each input belong in those arcs. Each input's setup and hold against each
# clock edge, as write_timing_model defines them: input delay 0 on the port, worst over the
# endpoints of (data arrival - capture clock latency + check margin) for setup and of (capture
# clock latency - data arrival + check margin) for hold, for a rising and a falling input. The
# search runs only to the port's fanout endpoints: at the slow corner that gave the figures and
# endpoint counts of a search to every endpoint in a twentieth of the time.
proc input_checks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
  }
  set figures {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
      set endpoints [get_fanout -from $port -endpoints_only -flat]
      if {![llength $endpoints]} continue
      foreach rf {rise fall} {
        foreach end [find_timing_paths -${rf}_from $port -to $endpoints -path_delay min_max \
                       -group_path_count 1000000 -endpoint_path_count 1] {
          if {[$end is_output_delay] || [$end is_unconstrained]} continue
          set edge [$end target_clk_edge]
          if {$edge eq "NULL" || [get_name [$edge clock]] ne $clock_name} continue
          set arrival [$end data_arrival_time]
          set latency [$end target_clk_delay]
          if {[$end min_max] eq "max"} {
            set kind setup
            set value [expr {$arrival - $latency + [$end margin]}]
          } else {
            set kind hold
            set value [expr {$latency - $arrival + [$end margin]}]
          }
          set edge_rf [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
          set key [list [get_full_name $port] $kind $rf $clock_name $edge_rf]
          if {[dict exists $figures $key]} {
            lassign [dict get $figures $key] worst count
            dict set figures $key [list [expr {max($worst, $value)}] [incr count]]
          } else {
            dict set figures $key [list $value 1]
          }
        }
      }
    }
    unset_input_delay -clock $clock_name $inputs
  }
  return $figures
}
set derated [input_checks]
unset_timing_derate
set plain [input_checks]
if {[lsort [dict keys $plain]] ne [lsort [dict keys $derated]]} {
  error "views: setup and hold measured with and without derates on different inputs or clocks"
}
set stream [open $model_dir/${top}_${corner}_checks.txt w]
puts $stream "# Setup and hold of every input of $final_dir/$top.odb at $corner, as write_timing_model defines them,"
puts $stream "# written by flow/views.tcl, without and with the derates of constraints/func.sdc."
puts $stream "# derates: [join $sdc_derates {; }]"
puts $stream "# port kind transition clock clock_edge value_ns value_with_derates_ns endpoints"
dict for {key figure} $plain {
  lassign $figure value endpoints
  puts $stream [format "%s %.5f %.5f %d" [join $key] [expr {$value * 1e9}] \
    [expr {[lindex [dict get $derated $key] 0] * 1e9}] $endpoints]
}
close $stream
puts "views: [dict size $plain] setup and hold figures at $corner in $model_dir/${top}_${corner}_checks.txt"
