# PATHS
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set top shorebird_xpt
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set netlist [setting PNR_NETLIST $root_dir/build/synth/$top.v]
set build_dir [setting PNR_DIR $root_dir/build/pnr]
set sdc_file [setting PNR_SDC $root_dir/constraints/func.sdc]
set threads [setting PNR_THREADS 4]
file mkdir $build_dir/reports

# KIT VIEWS
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef
set cell_libs(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_libs(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_libs(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_libs(slow) $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
set sram_libs(typ) $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib
# The SRAM's only fast view is characterised at -55 C.
set sram_libs(fast) $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib
set rc_script $platform_dir/setRC.tcl
set supply_volts 1.2

# NAMES
# Escaped Verilog names keep their backslashes in the database.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# FLOORPLAN
# Utilization = standard-cell area / (core - macro footprints - keep-out).
set utilization [setting PNR_UTILIZATION 0.53]
# Routed standard-cell area over the synthesized netlist's: scan flops, tie cells, the clock tree,
# repair, hold and antenna cells add to it. 3,082,432 um2 after routing against 2,440,497 um2
# synthesized (runs/back_frozen.rst). The outline is sized so that the routed cells fill the
# planned utilization; the floorplan then holds utilization / cell_growth.
set cell_growth 1.263
# The outline is fixed for chip integration: 3,506.40 by 2,506.14 um (8,787,529 um2, 1.3991:1), the
# die that the frozen RTL's routed cells fill to 53% (runs/back_outline.rst), within the limits' goal
# of 8,840,000 um2. The taps and pins that the top level uses stay put. An empty setting sizes the
# outline from the netlist and cell_growth instead.
set die_size [setting PNR_DIE_SIZE {3506.40 2506.14}]
set aspect 1.4
set site CoreSite
set site_width 0.48
set row_height 3.78
# 21 sites across and 3 rows up, so rows and tracks share the die's origin.
set core_margin_x 10.08
set core_margin_y 11.34
# keep-out, as fractions of the die: west edge, W/5 deep, y from 0.525 H to 0.775 H
set keepout_fraction {0.0 0.525 0.2 0.775}
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
# turned macro: 191.34 um wide, 784.48 um tall
set macro_gap 4.8
set macro_halo_x 4.8
# Channel between the keep-out's east edge and the north row. The corner north of the keep-out
# is otherwise closed: the keep-out blocks every layer and, with the row 4.8 um away, its 173
# nets to the band crossed the keep-out in global routing (runs/back_main.rst). A 100 um
# channel gave 2,491 overflow against 2,811 at 60 um on the placement, and half the densest
# tile (runs/grt_default_vias.rst).
set keepout_channel [setting PNR_KEEPOUT_CHANNEL 100.0]
set macro_halo_y 3.78
set signal_layers {Metal2 Metal5}
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}
set pin_length 1.0
# Tracks on the cells' grid: 0.48 um across and 0.42 um up, Metal1 to Metal5.
set track_pitch_x 0.48
set track_pitch_y 0.42

# GRID
# Taps: VDD west and VSS east of each centre, 30 um wide each, on TopMetal2.
set tap_centres_north {0.16666667 0.5 0.83333333}
set tap_centres_south {0.16666667 0.83333333}
set tap_offset 20.0
set tap_width 30.0
set tap_depth 20.0
set rail_width 0.44
set tm1_width [setting PNR_TM1_WIDTH 30.0]
set tm2_width [setting PNR_TM2_WIDTH 30.0]
# largest TopMetal2 pitch; the grid fits a whole number of pairs between the taps
set tm2_pitch [setting PNR_TM2_PITCH 100.0]
# TopMetal2 straps to a tap of the other net (TM2.bR, lines over 5 um wide)
set tm2_tap_gap 5.0
# TopMetal1 pairs per third of the die at most, so that a pair lies under every tap
set tm1_pairs_per_third [setting PNR_TM1_PAIRS 10]
# cut columns of each Metal1 to TopMetal1 via stack
set rail_via_columns [setting PNR_RAIL_VIA_COLUMNS 8]
set sram_strap_width 2.81
set sram_strap_pitch 44.96
# power assumption for the drop analysis
set cell_mw_per_cell [expr {150.0 / 34000.0}]
set sram_access_rate 0.825
set clock_mhz 120.0
set ir_limit_pct 1.6

# WIRE CAPACITANCE
# Signal layers' capacitance at the slow corner in fF/um, fitted by least squares to the extracted
# wire capacitance of the 32,953 nets whose global route exceeds 100 um (ECO stage,
# runs/back_frozen.rst). The platform's values are 0.169, 0.183, 0.167 and 0.086 fF/um: on that
# layout, nets over 300 um read 0.7 times their extracted capacitance, and repair before the ECO
# left 94 slew and 110 capacitance misses. Extraction scales capacitance by corner as below
# (flow/back_common.tcl), and so do these values.
set layer_cap_slow {Metal2 0.141 Metal3 0.169 Metal4 0.206 Metal5 0.190}
set extraction_scale {slow 1.12 typ 1.0 fast 0.88}

# ROUTING
# Metal2 and Metal3 carry the pin escapes and the cells' access, so they keep more room.
# Metal5 keeps all its tracks. The global router charges each turned macro's Metal4 obstruction
# stripes, which run across Metal4's direction, against the Metal5 tracks above them: before any
# signal net is routed it counts 13.6 of the 17 Metal5 tracks of a 7.2 um tile over a macro as used
# (3 of them the adjustment of 0.15), and 15.4 in the tile column 45 to 52 um from the pin edge,
# where the obstruction joins its stripes; with the Metal4 obstruction taken out of a copy of the
# macro's LEF the same tiles read 4.9 (runs/closure_grt_capacity.rst). Every net that crosses a
# macro on Metal5 passes that column, and the global route's overflow lay there (832 of 877 in
# columns 20 to 60 um from a pin edge, runs/back_outline.rst). The detailed router sees no
# obstruction on Metal5 over a macro.
proc route_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.0
  mark_default_vias
}

# The global router takes the first via above each layer as its default unless some vias carry
# the OR_DEFAULT property. Above Metal5 that is TopVia1, whose 0.62 um pad is wider than 0.8 of
# the Metal5 pitch, so the router halves Metal5 over every macro's Metal4 obstruction, the only
# layer that crosses the macros. Signals never use TopVia1. Marking the single-cut vias that the
# detailed router uses between the signal layers (bottom pad along the lower layer, top pad along
# the upper) leaves Metal5 at its tracks there.
proc mark_default_vias {} {
  set tech [ord::get_db_tech]
  foreach pair {{Metal1 Metal2} {Metal2 Metal3} {Metal3 Metal4} {Metal4 Metal5}} {
    lassign $pair lower upper
    set chosen ""
    foreach via [$tech getVias] {
      if {![$via isDefault]} continue
      if {[[$via getBottomLayer] getName] ne $lower || [[$via getTopLayer] getName] ne $upper} continue
      set cuts 0
      set fits 1
      set pad_area 0
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          continue
        }
        set along_x [expr {[$box getDX] >= [$box getDY]}]
        if {$along_x != ([$layer getDirection] eq "HORIZONTAL")} { set fits 0 }
        set pad_area [expr {$pad_area + [$box getDX] * [$box getDY]}]
      }
      if {$cuts != 1 || !$fits} continue
      if {$chosen eq "" || $pad_area < $chosen_area} {
        set chosen $via
        set chosen_area $pad_area
      }
    }
    if {$chosen eq ""} { error "no single-cut default via from $lower to $upper" }
    if {[odb::dbStringProperty_find $chosen OR_DEFAULT] eq "NULL"} {
      odb::dbStringProperty_create $chosen OR_DEFAULT 1
    }
    puts "default via $lower to $upper: [$chosen getName]"
  }
}

# PLACEMENT
set place_density [setting PNR_DENSITY 0.60]
# regions are sized for this fill before repair, and judged against the limit after it
set region_fill 0.56
set region_limit 0.60

# STATIC DROP
# Each instance draws the assumed power: 150 mW per 34,000 standard cells (tie cells, which
# do not switch, excepted), and per SRAM the typical Liberty energy of an access (half reads,
# half writes) at 82.5% of 120 MHz cycles.
proc clock_energy_pj {when} {
  global sram_libs
  set stream [open $sram_libs(typ)]
  set text [read $stream]
  close $stream
  set start [string first "pin(A_CLK)" $text]
  set start [string first "when : \"$when\"" $text $start]
  if {$start < 0} { error "no A_CLK energy for $when in $sram_libs(typ)" }
  regexp -start $start {rise_power\("scalar"\)\{\s*values \(([0-9.]+)\)} $text -> energy
  return $energy
}

# The kit's sheet and cut resistances, from the technology LEF.
proc kit_resistances {} {
  global tech_lef
  set stream [open $tech_lef]
  set layer ""
  set ohms {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> - value]} {
      dict set ohms $layer $value
    }
  }
  close $stream
  if {[dict size $ohms] == 0} { error "static_drop: no layer resistance in $tech_lef" }
  return $ohms
}

# The analysis uses the assumed power alone and the kit's resistances, as signoff does. With
# Liberty loaded, PSM adds each instance's Liberty power (default activities) to the power set
# here: the placed drop read 1.33 times the drop of the same cells without Liberty, and its
# report still gave the set total. set_layer_rc (the platform's
# setRC.tcl, which placement sources) overwrites both the database's and the estimator's
# values, and PSM takes the estimator's first: with Metal1 at ten times and the vias at a
# tenth of the kit's, the placed drop read 27 mV where the kit's values give 12 mV. The
# session's values are put back afterwards.
proc static_drop {block stem} {
  global sram_master cell_mw_per_cell sram_access_rate clock_mhz supply_volts
  set write_pj [clock_energy_pj {A_MEN  & A_WEN  & !A_REN}]
  set read_pj [clock_energy_pj {A_MEN  & !A_WEN & A_REN}]
  set sram_mw [expr {0.5 * ($write_pj + $read_pj) * $sram_access_rate * $clock_mhz * 1e-3}]
  set cell_total 0.0
  set sram_total 0.0
  set unconnected {}
  set have_liberty [expr {[llength [get_libs -quiet *]] > 0}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # a supply pin on no net draws nothing in the analysis
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      if {[[$inst getITerm $mterm] getNet] eq "NULL"} { lappend unconnected "[$inst getName]/[$mterm getName]" }
    }
    if {[$master getName] eq $sram_master} {
      set mw $sram_mw
      set sram_total [expr {$sram_total + $mw}]
    } elseif {[$master isCore] && ![string match sg13g2_tie* [$master getName]]} {
      set mw $cell_mw_per_cell
      set cell_total [expr {$cell_total + $mw}]
    } else {
      set mw 0.0
    }
    # PSM adds the Liberty power of each instance to the power set here, so that is taken off.
    set sta_w 0.0
    if {$have_liberty} {
      set sta_inst [sta::find_instance [$inst getName]]
      if {$sta_inst ne "NULL"} { set sta_w [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] end] }
    }
    if {$mw != 0.0 || $sta_w != 0.0} {
      psm::set_inst_power $inst [sta::cmd_scene] [expr {$mw * 1e-3 - $sta_w}]
    }
  }
  if {[llength $unconnected]} {
    error "static_drop: [llength $unconnected] supply pins on no net, such as [lrange $unconnected 0 2];\
      run global_connect after adding cells"
  }
  set ::sram_access_pj [list $read_pj $write_pj]
  set ::supply_mw [list $cell_total $sram_total [expr {$cell_total + $sram_total}]]
  # kit's resistances for the analysis
  set tech [$block getTech]
  set session_rc {}
  dict for {name ohms} [kit_resistances] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} continue
    lappend session_rc [list $layer "" [$layer getResistance] 0.0]
    $layer setResistance $ohms
    foreach scene [sta::scenes] {
      set capacitance [est::layer_capacitance $layer $scene]
      lappend session_rc [list $layer $scene [est::layer_resistance $layer $scene] $capacitance]
      est::set_layer_rc_cmd $layer $scene 0.0 $capacitance
    }
  }
  set_pdnsim_net_voltage -net VDD -voltage $supply_volts
  set_pdnsim_net_voltage -net VSS -voltage 0
  foreach net_name {VDD VSS} {
    set file ${stem}_$net_name.voltage.csv
    analyze_power_grid -net $net_name -voltage_file $file -enable_em -em_outfile ${stem}_$net_name.current.csv
    set stream [open $file]
    gets $stream
    set worst 0.0
    set where ""
    while {[gets $stream line] >= 0} {
      set fields [split $line ,]
      set reference [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
      set drop [expr {abs([lindex $fields end] - $reference)}]
      if {$drop > $worst} {
        set worst $drop
        set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
      }
    }
    close $stream
    set ::drop($net_name) [list [expr {1e3 * $worst}] [expr {100.0 * $worst / $supply_volts}] $where]
  }
  foreach saved $session_rc {
    lassign $saved layer scene ohms capacitance
    if {$scene eq ""} {
      $layer setResistance $ohms
    } else {
      est::set_layer_rc_cmd $layer $scene $ohms $capacitance
    }
  }
  set text [format "power_mw cells %.1f srams %.1f total %.1f\n" {*}$::supply_mw]
  foreach net_name {VDD VSS} {
    lassign $::drop($net_name) drop_mv drop_pct where
    append text [format "drop %s %.2f mV %.3f %% at %s\n" $net_name $drop_mv $drop_pct $where]
  }
  return $text
}
