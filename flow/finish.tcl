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
