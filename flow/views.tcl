source [file join [file dirname [info script]] back_common.tcl]
set final_dir [setting BACK_FINAL_DIR $root_dir/build/final]
set views_dir [setting BACK_VIEWS_DIR $root_dir/build/views]
set view [setting BACK_VIEW block]
file mkdir $views_dir

# One session for each corner's timing model: with several corners loaded, the fast model
# takes the slow corner's clock-to-output and hides hold misses at the top level.
set corner [expr {$view eq "block" ? "typ" : $view}]
read_liberty $cell_libs($corner)
read_liberty $sram_libs($corner)
read_db $final_dir/$top.odb
set ::clock_tree_built 1

if {$view eq "block"} {
  # BLOCK VIEWS
  read_sdc $root_dir/constraints/func.sdc
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $views_dir/$top.v
  write_sdc -no_timestamp $views_dir/$top.sdc
  exit
}

# PARASITICS
# As sign-off extracts them (flow/back_common.tcl), for this corner alone.
set spef [extract_corner_spefs $views_dir/$top [list $corner]]

# TIMING MODEL
# The model counts no port driver, so that the top level's own driver is not counted twice.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_sdc $root_dir/constraints/func.sdc
read_spef $spef
write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
report_worst_slack -max
report_worst_slack -min
