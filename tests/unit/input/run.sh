#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/input
build=${UNIT_INPUT_BUILD:-$root/build/unit_input}
threads=2
failed=0

command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }
command -v python3 > /dev/null || { echo "FAIL: python3 not found"; exit 1; }
mkdir -p "$build" || exit 1

# build BENCH RTL_DIR OUT_DIR
build_bench() {
  local bench=$1 rtl=$2 out=$3
  local units=()
  case $bench in
    tb_tracker) units=("$rtl/sdi_tracker.sv") ;;
    tb_packer) units=("$rtl/row_packer.sv") ;;
    tb_input) units=("$rtl/sdi_tracker.sv" "$rtl/row_packer.sv") ;;
    tb_tracker_sweep) units=("$rtl/sdi_tracker.sv") ;;
    *) echo "FAIL: unknown bench $bench"; return 1 ;;
  esac
  rm -rf "$out"
  verilator --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" \
    -Mdir "$out" -j "$threads" \
    "$root/rtl/xpt_pkg.sv" "$root/rtl/clk_gate.sv" "$root/tests/models/sg13g2_slgcp_1.sv" \
    "${units[@]}" "$here/video_source_pkg.sv" "$here/$bench.sv" > "$out.build.log" 2>&1
}

# run BENCH OUT_DIR LOG [PLUSARG]
run_bench() {
  local bench=$1 out=$2 log=$3 plusarg=${4:-}
  if [ ! -x "$out/V$bench" ]; then
    echo "missing executable $out/V$bench" > "$log"
    return 1
  fi
  timeout 1200 "$out/V$bench" $plusarg > "$log" 2>&1
}

# LINT
for unit in sdi_tracker row_packer; do
  if verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$unit" "$root/rtl/xpt_pkg.sv" \
      "$root/rtl/clk_gate.sv" "$root/tests/models/sg13g2_slgcp_1.sv" "$root/rtl/$unit.sv" \
      > "$build/lint_$unit.log" 2>&1; then
    echo "PASS lint $unit"
  else
    echo "FAIL lint $unit (see $build/lint_$unit.log)"
    failed=1
  fi
done

# BENCHES
for bench in tb_tracker tb_packer tb_input; do
  if ! build_bench "$bench" "$root/rtl" "$build/$bench"; then
    echo "FAIL build $bench (see $build/$bench.build.log)"
    failed=1
    continue
  fi
  if run_bench "$bench" "$build/$bench" "$build/$bench.log" && grep -q "^$bench PASS" "$build/$bench.log"; then
    echo "PASS $bench: $(grep -E "^$bench: " "$build/$bench.log")"
  else
    echo "FAIL $bench (see $build/$bench.log)"
    grep -m 10 "FAIL\|Error" "$build/$bench.log"
    failed=1
  fi
done

# SINGLE-FAULT SWEEP
# Four processes: frames of 12 from EAV starts, frames of 12 from mid-line starts, frames of 8, and
# frames of 4 then 3.
sweep() {
  run_bench tb_tracker_sweep "$build/tb_tracker_sweep" "$build/tb_tracker_sweep_$1_$2.log" "+frames=$1 +starts=$2"
}
if build_bench tb_tracker_sweep "$root/rtl" "$build/tb_tracker_sweep"; then
  sweep 12 eav &
  sweep 12 mid &
  sweep 8 both &
  (sweep 4 both; sweep 3 both) &
  wait
  for part in 3_both 4_both 8_both 12_eav 12_mid; do
    log=$build/tb_tracker_sweep_$part.log
    if grep -q "^tb_tracker_sweep PASS" "$log"; then
      echo "PASS $(grep "^tb_tracker_sweep: " "$log") (starts: ${part#*_})"
    else
      echo "FAIL tb_tracker_sweep ${part/_/ } (see $log)"
      grep "^tb_tracker_sweep: " "$log"
      grep -m 10 "^LOSS\|Error" "$log"
      failed=1
    fi
  done
else
  echo "FAIL build tb_tracker_sweep (see $build/tb_tracker_sweep.build.log)"
  failed=1
fi

# MUTANTS
if [ "${1:-}" = "mutants" ]; then
  index=0
  while IFS=$'\t' read -r name bench expect file original replacement plusarg; do
    [ -z "$name" ] && continue
    index=$((index + 1))
    dir=$build/mutant_$index
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp "$root/rtl/sdi_tracker.sv" "$root/rtl/row_packer.sv" "$dir/rtl/"
    if [ "$file" != "-" ]; then
      if ! python3 - "$dir/$file" "$original" "$replacement" <<'EOF'
import sys
path, original, replacement = sys.argv[1], sys.argv[2].replace("\\n", "\n"), sys.argv[3].replace("\\n", "\n")
text = open(path).read()
if text.count(original) != 1:
    sys.exit(f"{original!r} occurs {text.count(original)} times in {path}")
open(path, "w").write(text.replace(original, replacement))
EOF
      then
        echo "FAIL mutant '$name': mutation not applied"
        failed=1
        continue
      fi
    fi
    [ "$plusarg" = "-" ] && plusarg=""
    if ! build_bench "$bench" "$dir/rtl" "$dir/obj"; then
      echo "FAIL mutant '$name': build failed (see $dir/obj.build.log)"
      failed=1
      continue
    fi
    if run_bench "$bench" "$dir/obj" "$dir/run.log" "$plusarg"; then
      echo "FAIL mutant '$name': $bench passed"
      failed=1
    elif grep -q "$expect" "$dir/run.log"; then
      echo "PASS mutant '$name': $bench reports $(grep -m 1 "$expect" "$dir/run.log")"
    else
      echo "FAIL mutant '$name': $bench failed without '$expect' (see $dir/run.log)"
      failed=1
    fi
  done < "$here/mutants.tsv"
fi

if [ $failed -ne 0 ]; then
  echo "unit_input FAILED"
  exit 1
fi
echo "unit_input PASS"
