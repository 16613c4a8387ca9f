#!/usr/bin/env bash
# The project's own tests: unit benches, the scheduling proof, the proof of the read side's lost flag, other
# read-ahead depths, the four-state check, the EM check's cases and the document tables' cases. Each must pass;
# a missing tool or file fails.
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

echo "own tests failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
