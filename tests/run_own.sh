#!/usr/bin/env bash
# The project's own tests: unit benches, the scheduling proof, the proof of the read side's lost flag, other
# read-ahead depths, the four-state check, the EM check's cases, the document tables' cases and the view checks'
# cases. Each must pass; a missing tool or file fails.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

run() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/own/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), see build/own/$name.log"
    tail -20 "build/own/$name.log"
  fi
}

mkdir -p build/own

# UNIT BENCHES
run unit_input bash tests/unit/input/run.sh
run unit_read bash tests/unit/read/run.sh
run unit_ctrl bash tests/unit/ctrl/run.sh

# SCHEDULING PROOF
run proof bash tests/proof/run.sh

# LOST FLAG PROOF
run proof_read_lost bash tests/proof/read_lost.sh

# TOP-LEVEL CHECKS
run rab_depth sh tests/own/rab_depth.sh
run xcheck bash tests/own/xcheck/run.sh

# OWN SCRIPTS ON THEIR CASES
run em_cases make -s em-check-cases
run cell_count_unparsed bash -c '! python3 scripts/cell_count.py tests/cases/cell_count_unparsed.v'
run ir_map_unparsed bash -c '! python3 scripts/ir_map.py tests/cases/ir_map/unparsed.csv /dev/null /tmp/ir_map_unparsed.png'

# DOCUMENT TABLES ON THEIR CASES
# Each generator runs on a small case and must refuse a bad input with its own message.
fails_with() {
  local message=$1
  shift
  local output
  output=$("$@" 2>&1)
  local status=$?
  echo "$output"
  [ "$status" -eq 1 ] && grep -q "$message" <<< "$output"
}
docs_cases=tests/cases/docs
cell_lefs="--lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
  --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
run pin_table_case python3 scripts/pin_table.py $docs_cases/pins/pins.def --out build/own/pin_table_case.rst
run pin_table_unparsed fails_with "line not parsed" \
  python3 scripts/pin_table.py $docs_cases/pins/unparsed.def --out build/own/pin_table_unparsed.rst
run exceptions_table_no_reason fails_with "exception without a reason" \
  python3 scripts/exceptions_table.py --sdc-dir $docs_cases/exceptions_no_reason --list
run cell_sources_case python3 scripts/cell_sources.py --def $docs_cases/cell_sources/final.def \
  --netlist $docs_cases/cell_sources/netlist.v --stat $docs_cases/cell_sources/stat.txt \
  --reports $docs_cases/cell_sources/reports $cell_lefs --out build/own/cell_sources_case.rst
run cell_sources_unparsed fails_with "line not parsed" python3 scripts/cell_sources.py \
  --def $docs_cases/cell_sources/final.def --netlist $docs_cases/cell_sources/netlist.v \
  --stat $docs_cases/cell_sources/stat.txt --reports $docs_cases/cell_sources/reports_unparsed $cell_lefs \
  --out build/own/cell_sources_unparsed.rst
# no_status.json is report.json with the lock check's status taken out
excerpt_cases=$docs_cases/signoff_excerpt
run signoff_excerpt_case python3 scripts/signoff_excerpt.py $excerpt_cases/report.json --summary --items slack \
  --title case
run signoff_excerpt_no_status fails_with "field missing in the report: 'status'" \
  python3 scripts/signoff_excerpt.py $excerpt_cases/no_status.json --summary --title case
run signoff_excerpt_no_check fails_with "no check clocks" \
  python3 scripts/signoff_excerpt.py $excerpt_cases/report.json --items clocks --title case
# unparsed.tsv is cells.tsv with one field taken out of its fourth row
run clock_power_case python3 scripts/clock_power.py $docs_cases/clock_power/cells.tsv \
  --gates $docs_cases/clock_power/gates.tsv
run clock_power_unparsed fails_with "line not parsed" \
  python3 scripts/clock_power.py $docs_cases/clock_power/unparsed.tsv --gates $docs_cases/clock_power/gates.tsv

# VIEW CHECKS ON THEIR CASES
# LEF keep-out: the cut abstract passes; the tool's whole-block obstruction, a pin in the keep-out
# and a POLYGON inside OBS fail; the cut script turns the tool's abstract into a passing LEF.
LEF_CASES=tests/cases/lef_keepout
LEF_CHECK="python3 scripts/check_lef_keepout.py --layers Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2"
run lef_keepout_good bash -c "$LEF_CHECK $LEF_CASES/good.lef $LEF_CASES/keepout.txt \
  --supply VDD:POWER:2:TopMetal2 --supply VSS:GROUND:2:TopMetal2"
run lef_keepout_obstructed bash -c "$LEF_CHECK $LEF_CASES/abstract.lef $LEF_CASES/keepout.txt > build/own/lef_obstructed.txt; \
  test \$? -eq 1 && grep -q '^FAIL obstructions clear of the keep-out: OBS Metal1' build/own/lef_obstructed.txt"
run lef_keepout_pin bash -c "$LEF_CHECK $LEF_CASES/pin_in_keepout.lef $LEF_CASES/keepout.txt > build/own/lef_pin.txt; \
  test \$? -eq 1 && grep -q '^FAIL pins clear of the keep-out: pin fuse_sense' build/own/lef_pin.txt"
run lef_keepout_unparsed bash -c "$LEF_CHECK $LEF_CASES/unparsed.lef $LEF_CASES/keepout.txt > build/own/lef_unparsed.txt; \
  test \$? -eq 2 && grep -q 'not understood in OBS: POLYGON' build/own/lef_unparsed.txt"
run lef_cut bash -c "python3 scripts/lef_cut_keepout.py $LEF_CASES/abstract.lef $LEF_CASES/keepout.txt build/own/lef_cut.lef \
  && $LEF_CHECK build/own/lef_cut.lef $LEF_CASES/keepout.txt && ! python3 scripts/lef_cut_keepout.py \
  $LEF_CASES/unparsed.lef $LEF_CASES/keepout.txt build/own/lef_cut_unparsed.lef"
# Resolved SDC: the written form passes; a sourced file and a reference pin that the header does not
# state fail.
SDC_CASES=tests/cases/sdc_views
run sdc_views_good python3 scripts/check_sdc_views.py $SDC_CASES/good.sdc
run sdc_views_sourced bash -c "python3 scripts/check_sdc_views.py $SDC_CASES/sourced.sdc > build/own/sdc_sourced.txt; \
  test \$? -eq 1 && grep -q 'sources a file: source /opt/signoff/sdc.tcl' build/own/sdc_sourced.txt"
run sdc_views_other_pin bash -c "python3 scripts/check_sdc_views.py $SDC_CASES/other_pin.sdc > build/own/sdc_other_pin.txt; \
  test \$? -eq 1 && grep -q 'the header states u_core.count_reg' build/own/sdc_other_pin.txt"
# Liberty model against flat figures: within the tolerance it passes; one arc moved by 50 ps, flat
# setup and hold with derates 175 ps above the model's, and an unknown statement fail.
LIB_CASES=tests/cases/liberty_model
run liberty_model_good python3 scripts/check_liberty_model.py $LIB_CASES/model.lib $LIB_CASES/flat.txt
run liberty_model_moved bash -c "python3 scripts/check_liberty_model.py $LIB_CASES/moved_arc.lib $LIB_CASES/flat.txt \
  > build/own/liberty_moved.txt; test \$? -eq 1 && grep -q '^FAIL d_in setup rise clk (model)' build/own/liberty_moved.txt"
run liberty_model_derated bash -c "python3 scripts/check_liberty_model.py $LIB_CASES/model.lib $LIB_CASES/flat_derated_gap.txt \
  > build/own/liberty_derated.txt; test \$? -eq 1 && grep -q '^FAIL d_in hold rise clk (top level)' build/own/liberty_derated.txt \
  && ! grep -q '(model)' build/own/liberty_derated.txt"
run liberty_model_unparsed bash -c "python3 scripts/check_liberty_model.py $LIB_CASES/unparsed.lib $LIB_CASES/flat.txt \
  > build/own/liberty_unparsed.txt; test \$? -eq 2 && grep -q 'not understood: pg_pin' build/own/liberty_unparsed.txt"
# The derated model: the merge of the tool's arcs with the derated setup and hold meets flat timing
# with derates; a figure off the tool's arc stops the merge; the tool's model alone fails.
run liberty_model_merge bash tests/own/liberty_model/run.sh

# Own layout checks on small GDS cases written at test time: the wide-line spacing deck marks a
# 0.22 um gap beside a 0.6 um Metal5 line and passes 0.25 um; the antenna copy marks a bare gate
# under a 40 um2 Metal4 plate and the same gate whose diode only Metal5 joins, lets a ratio of 210
# stand, and passes a 4 um2 plate and a diode joined on Metal1; a report cut short fails as unread.
LC=build/own/layout_checks
LC_CASES=tests/cases/layout_checks
run layout_cases python3 $LC_CASES/make_cases.py $LC
run wide_space_bad bash -c "scripts/metal_wide_space.sh $LC/wide_bad.gds case $LC/wide_bad > $LC/wide_bad.txt; \
  test \$? -eq 1 && grep -q '^M5.e: 1 markers' $LC/wide_bad.txt"
run wide_space_good scripts/metal_wide_space.sh $LC/wide_good.gds case $LC/wide_good
run antenna_bare bash -c "scripts/antenna_strict.sh $LC/antenna_bare.gds case $LC/antenna_bare 2 > $LC/antenna_bare.txt; \
  test \$? -eq 1 && grep -q '^Ant.b_Metal4: 1 markers: (0.18, 0.00) ratio 311' $LC/antenna_bare.txt"
run antenna_small scripts/antenna_strict.sh $LC/antenna_small.gds case $LC/antenna_small 2
run antenna_edge bash -c "scripts/antenna_strict.sh $LC/antenna_edge.gds case $LC/antenna_edge 2 > $LC/antenna_edge.txt; \
  test \$? -eq 0 && grep -q '^Ant.b_Metal4: 1 markers (1 stand, ratio at most 220)' $LC/antenna_edge.txt"
run antenna_diode_m1 scripts/antenna_strict.sh $LC/antenna_diode_m1.gds case $LC/antenna_diode_m1 2
run antenna_diode_m5 bash -c "scripts/antenna_strict.sh $LC/antenna_diode_m5.gds case $LC/antenna_diode_m5 2 > $LC/antenna_diode_m5.txt; \
  test \$? -eq 1 && grep -q '^Ant.b_Metal4: 1 markers' $LC/antenna_diode_m5.txt"
run lyrdb_cut_short bash -c "python3 scripts/lyrdb_markers.py $LC_CASES/cut_short.lyrdb --expect M5.e > $LC/cut_short.txt; \
  test \$? -eq 2 && grep -q 'cannot read' $LC/cut_short.txt"

echo "own tests failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
