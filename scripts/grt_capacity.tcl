# Global-route capacity probe: what the global router charges to each tile before any signal net is
# routed. The placed design is read from a DEF with the kit's views, or with a copy of the SRAM's LEF
# that has no Metal4 obstruction (GRT_PROBE_LEF); every signal net but three two-pin nets is removed,
# so that the usage the router writes to the database's GCell grid after routing is its blockage.
# Writes layer,x_index,y_index,capacity,usage for Metal2 to Metal5 (GRT_PROBE_OUT).
# Not part of the flow: runs/closure_grt_capacity.rst records its use.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow config.tcl]
foreach name {GRT_PROBE_DEF GRT_PROBE_OUT} {
  if {![info exists ::env($name)]} { error "grt_capacity: $name is not set" }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef [setting GRT_PROBE_LEF $sram_lef]
read_def $::env(GRT_PROBE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_routing_layers -signal [join $signal_layers -]
route_adjustments
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {$kept < 3 && [llength [$net getITerms]] == 2} {
    incr kept
    continue
  }
  odb::dbNet_destroy $net
}
global_route -allow_congestion -verbose
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "grt_capacity: the router wrote no GCell grid" }
set nx [llength [$grid getGridX]]
set ny [llength [$grid getGridY]]
set stream [open $::env(GRT_PROBE_OUT) w]
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      puts $stream "$name,$i,$j,[$grid getCapacity $layer $i $j],[$grid getUsage $layer $i $j]"
    }
  }
}
close $stream
puts "grt_capacity: $nx x $ny tiles written to $::env(GRT_PROBE_OUT)"
