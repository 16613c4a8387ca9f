#!/usr/bin/env bash
# The project's own tests: unit benches, the scheduling proof, the proof of the read side's lost flag, other
# read-ahead depths, the four-state check and the EM check's cases. Each must pass; a missing tool or file fails.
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

echo "own tests failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
