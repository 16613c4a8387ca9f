#!/bin/bash
# Cases of the derated model: the merge of model.lib with checks.txt meets flat_derated_gap.txt with
# --derated-checks; a figure 5 ps off the tool's arc stops the merge; the tool's model without
# derates fails --derated-checks on its own setup.
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/liberty_model
work=$root/build/own/liberty_model
mkdir -p "$work"
cd "$root"
failed=0

result() {
  if [ "$2" -eq 0 ]; then
    echo "pass  $1"
  else
    echo "FAIL  $1, see $work/$1.txt"
    failed=$((failed + 1))
  fi
}

# merged model meets flat timing with derates
rm -f "$work/merged.lib"
python3 scripts/liberty_merge_checks.py "$cases/model.lib" "$cases/checks.txt" "$work/merged.lib" > "$work/merge_good.txt" \
  && python3 scripts/check_liberty_model.py "$work/merged.lib" "$cases/flat_derated_gap.txt" --derated-checks \
  >> "$work/merge_good.txt"
result merge_good $?

# a figure off the tool's arc writes no model
rm -f "$work/off.lib"
python3 scripts/liberty_merge_checks.py "$cases/model.lib" "$cases/checks_off.txt" "$work/off.lib" > "$work/merge_off.txt"
status=$?
test $status -eq 1 && grep -q '^FAIL d_in hold fall clk rise: ' "$work/merge_off.txt" && test ! -e "$work/off.lib"
result merge_off $?

# the tool's model without derates in its setup and hold
python3 scripts/check_liberty_model.py "$cases/model.lib" "$cases/flat_derated_gap.txt" --derated-checks > "$work/raw_model.txt"
status=$?
test $status -eq 1 && grep -q '^FAIL d_in setup rise clk (model)' "$work/raw_model.txt"
result raw_model $?

echo "liberty model cases: $failed failed"
[ "$failed" -eq 0 ]
