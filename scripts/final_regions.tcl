# Region dump of a routed database for scripts/region_table.py: the placement's guide boxes, rows,
# die, keep-out and macros from its regions.tsv, and every standard cell of the database but fill
# cells, each with no planned region. Run: openroad -no_init -exit scripts/final_regions.tcl
# with REGIONS_DB (database), REGIONS_PLACED (the placement's regions.tsv) and REGIONS_OUT set.
read_db $::env(REGIONS_DB)
set block [ord::get_db_block]
set placed [open $::env(REGIONS_PLACED)]
set out [open $::env(REGIONS_OUT) w]
set cells 0
while {[gets $placed line] >= 0} {
  if {[lindex [split $line \t] 0] ne "cell"} { puts $out $line }
}
close $placed
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  puts $out "cell\t-\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  incr cells
}
close $out
puts "final_regions: $cells cells written to $::env(REGIONS_OUT)"
if {$cells == 0} { exit 1 }
