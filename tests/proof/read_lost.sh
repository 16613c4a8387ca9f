#!/usr/bin/env bash
# Proof that read_side's lost flag never rises, by k-induction on a copy of read_side with its clock gates turned
# into enables, and the bad inputs that must fail. sby runs one process at a time.
set -uo pipefail
cd "$(dirname "$0")"

OUT=../../build/proof/read_lost
mkdir -p "$OUT"
for tool in python3 sby yosys yosys-smtbmc yices-smt2; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

failed=0

# COPIES WITH ENABLES
copy() {
  local name=$1
  shift
  if ! python3 gates_to_enables.py "$@" ../../rtl/read_side.sv ../../rtl/clk_gate.sv "$OUT/$name.sv" \
      2> "$OUT/$name.log"; then
    echo "FAIL  copy $name, see $OUT/$name.log"
    exit 1
  fi
}

copy read_side_en
copy read_side_tag_kept --mutation ../cases/read_side_tag_kept.txt
copy read_side_cut_keeps_words --mutation ../cases/read_side_cut_keeps_words.txt

task() {
  local name=$1
  local start=$SECONDS
  sby -j 1 -f read_lost.sby --prefix "$OUT/read_lost" "$name" > "$OUT/$name.log" 2>&1
  echo $? > "$OUT/$name.rc"
  seconds=$((SECONDS - start))
}

# PROOF
# Only "successful proof" passes; UNKNOWN, an error or a missing log fails.
for name in prove prove_depth4 prove_depth5; do
  task "$name"
  if [ "$(cat "$OUT/$name.rc")" = 0 ] && grep -q "summary: successful proof by k-induction" "$OUT/$name.log" \
      && grep -q "DONE (PASS, rc=0)" "$OUT/$name.log"; then
    echo "pass  $name: never_lost proved by k-induction ($seconds s)"
  else
    failed=1
    echo "FAIL  $name: no proof ($seconds s), see $OUT/$name.log"
    grep -E "summary|ERROR|DONE" "$OUT/$name.log" | head -5
  fi
done

# COVER
# The check that lost makes meets a word at the head of an in-range stream, so the proof is not vacuous.
task cover
if [ "$(cat "$OUT/cover.rc")" = 0 ] && grep -q "reached cover statement .*check_after_start" "$OUT/cover.log" \
    && grep -q "reached cover statement .*check_after_continuation" "$OUT/cover.log"; then
  echo "pass  cover: $(grep -o 'check_after_[a-z]* .* step [0-9]*' "$OUT/cover.log" | sed 's/ at .* step/ at step/' \
    | paste -sd ',' | sed 's/,/, /g') ($seconds s)"
else
  failed=1
  echo "FAIL  cover: a cover statement was not reached ($seconds s), see $OUT/cover.log"
fi

# UNDECIDED
# Without the func-mode assumption the induction step fails, and the run must not take that for a proof.
task free_scan_en
if grep -q "successful proof" "$OUT/free_scan_en.log"; then
  failed=1
  echo "FAIL  free_scan_en: proved without scan_en = 0, so the assumption is not needed; see $OUT/free_scan_en.log"
elif grep -q "DONE (UNKNOWN" "$OUT/free_scan_en.log" && grep -q "failed assertion" "$OUT/free_scan_en.log"; then
  echo "pass  free_scan_en: undecided as it must be, induction fails at" \
    "$(grep -m1 -o 'failed assertion [^ ]*' "$OUT/free_scan_en.log" | sed 's/.*u_lost_props\.//') ($seconds s)"
else
  failed=1
  echo "FAIL  free_scan_en did not run, see $OUT/free_scan_en.log"
fi

# BAD INPUTS
# A new segment that keeps the old tag, and a cut that keeps the held words: lost must rise in both.
for name in bad_tag bad_no_flush; do
  task "$name"
  if [ "$(cat "$OUT/$name.rc")" = 0 ]; then
    failed=1
    echo "FAIL  $name passed, so the proof cannot see lost rise ($seconds s)"
  elif grep -q 'failed assertion read_side.\\u_lost_props.never_lost' "$OUT/$name.log"; then
    echo "pass  $name fails as it must: never_lost at $(grep -m1 -o 'never_lost at .* step [0-9]*' "$OUT/$name.log" | grep -o 'step [0-9]*$') ($seconds s)"
  else
    failed=1
    echo "FAIL  $name did not run, see $OUT/$name.log"
  fi
done

exit $failed
