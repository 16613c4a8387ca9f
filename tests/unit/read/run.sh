#!/usr/bin/env bash
# Unit tests of bank_sched and read_side; exits non-zero on any unexpected result.
set -uo pipefail
cd "$(dirname "$0")/../../.."

OUT=${UNIT_READ_OUT:-build/unit_read}
THREADS=2
mkdir -p "$OUT"

for tool in verilator; do
  command -v "$tool" >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

failed=0
passed=0

# BUILD
build() {
  local name=$1 top=$2
  shift 2
  rm -rf "$OUT/$name"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
      -Mdir "$OUT/$name" -o tb -j "$THREADS" "$@" > "$OUT/$name.build.log" 2>&1; then
    echo "FAIL: build of $name, see $OUT/$name.build.log"
    exit 1
  fi
}

# RUN
# expect pass: the bench prints PASS and exits 0; expect fail: it exits non-zero and prints the pattern.
run() {
  local expect=$1 name=$2 pattern=$3
  shift 3
  local log="$OUT/$name.$(echo "$*" | tr -c 'a-z0-9=\n' '_' | cut -c1-200).log"
  timeout 600 "$OUT/$name/tb" "$@" > "$log" 2>&1
  local rc=$?
  if [ "$expect" = pass ]; then
    if [ $rc -eq 0 ] && grep -q '^PASS' "$log"; then
      passed=$((passed + 1))
      echo "pass  $name $*: $(grep -E '^input|reads,' "$log" | tr '\n' ' ')"
    else
      failed=$((failed + 1))
      echo "FAIL  $name $* (exit $rc), see $log"
      grep -E 'FAIL|Error' "$log" | head -5
    fi
  else
    if [ $rc -ne 0 ] && grep -q -- "$pattern" "$log"; then
      passed=$((passed + 1))
      echo "pass  $name $*: fails as it must: $(grep -m1 -- "$pattern" "$log")"
    else
      failed=$((failed + 1))
      echo "FAIL  $name $*: a bad input went unnoticed (exit $rc), see $log"
    fi
  fi
}

# SCHEDULER
build sched tb_bank_sched rtl/bank_sched.sv tests/unit/read/tb_bank_sched.sv
for seed in 1 2 3; do
  run pass sched "" +seed=$seed
done
run pass sched "" +seed=4 +hold_every=0
# bad inputs: readers faster than one row per 4 cycles overflow a packer; a write over a read; a turn held
run fail sched "a row completes before the last is granted" +reader_pace=3
run fail sched "a read waits while the bank is free" +swap_at=5100
run fail sched "two reads: the reader served last goes first" +stuck_read_turn_at=5100
run fail sched "two writes: the writer served last goes first" +stuck_write_turn_at=5100

# READ SIDE
RTL="rtl/xpt_pkg.sv tests/models/sg13g2_slgcp_1.sv rtl/clk_gate.sv rtl/ref_timing.sv rtl/bank_sched.sv rtl/read_side.sv"
for depth in 3 4 5; do
  build "read$depth" tb_read_side -GRAB_DEPTH=$depth $RTL tests/unit/read/tb_read_side.sv
  R="read$depth"
  # leads in range and out (R1, R2), each row position of the first line start
  run pass $R "" +line_words=2200 +lead0=0 +lead1=700 +pos0=0 +pos1=1 +want_in0=1 +want_in1=1
  run pass $R "" +line_words=2200 +lead0=1 +lead1=6 +pos0=2 +pos1=0 +want_in0=1 +want_in1=1
  run pass $R "" +line_words=2750 +lead0=701 +lead1=768 +want_in0=0 +want_in1=0
  run pass $R "" +line_words=4125 +lead0=900 +lead1=0 +pos1=2 +want_in0=0 +want_in1=1
  run pass $R "" +line_words=4125 +lead0=700 +lead1=6 +pos0=1 +pos1=2 +want_in0=1 +want_in1=1
  run pass $R "" +line_words=2750 +lead0=350 +lead1=2 +pos0=2 +pos1=1 +phase0=1 +phase1=2 +want_in0=1 +want_in1=1
  # inputs whose lines differ from the reference's: every in-range line starts after a cut
  run pass $R "" +line_words=2200 +lead0=10 +lead1=300 +step0=-1 +step1=2 +want_in0=1 +want_in1=1
  # force_out for 3,000 cycles, then new records
  run pass $R "" +line_words=2200 +lead0=0 +lead1=50 +hold_from=20000 +hold_cycles=3000 +want_in0=1 +want_in1=1
done

# the first in-range line after black, lead 0, starting at a row's second word: rows end at words 1, 4, 7
run pass read5 "" +line_words=2200 +lead0=0 +lead1=768 +pos0=1 +want_in0=1 +burst=1 +cycles=20000
grep '^burst' "$OUT"/read5.*burst=1*.log | sed 's/^.*burst:/  burst:/'

# the stale flag, set by a row with a wrong lap and cleared by a write to STATUS_A; the row's words leave black
run pass read4 "" +corrupt_at=20000 +stale_clear=25000 +cycles=30000 +verilator+error+limit+100
grep -q "no_stale_row" "$OUT"/read4.*corrupt_at=20000*stale_clear=25000*.log \
  || { failed=$((failed + 1)); echo "FAIL  the spoiled row raised no assertion"; }

# An input that stops in mid-line while in range: black from its first unwritten row to the end of the line,
# stale set, no assertion. It stops after the line's decision at lead 0, before it at lead 700, 7 words into
# a line, and before the line's last word.
run pass read4 "" +stop_line0=4 +stop_word0=1000 +want_in0=1 +cycles=30000
run pass read5 "" +lead0=700 +lead1=0 +stop_line0=4 +stop_word0=400 +want_in0=1 +cycles=30000
run pass read3 "" +pos0=1 +stop_line0=5 +stop_word0=7 +want_in0=1 +cycles=30000
run pass read4 "" +stop_line0=3 +stop_word0=2199 +want_in0=1 +cycles=30000

# Rows that the input has not written since reset or since hold fell leave black whatever their lap field, and
# the stop raises no assertion. The bench counts reads of such rows that carry the expected lap and fails without
# one (+want_unwritten=1).
# BIST: a hold of 10,251 cycles, a BIST run's, leaves every row with March C-'s checkerboard background (lap
# field 1010 at even rows, 0101 at odd ones). The input stops in mid-line, in a line that starts after the hold,
# fewer than 256 rows after it. In lap 5 (row counters 5376 to 5631) it stops in rows 5500, 5551 and 5600 at row
# positions 1, 0 and 2; in lap 10 (row counters 2560 to 2815) in row 2700 at lead 0 and in row 2569 at lead 700.
B="+bist=1 +hold_cycles=10251 +want_in0=1 +want_unwritten=1"
L5="+ref_start=800 +lead0=0 +hold_from=15850 +stop_line0=7 +cycles=34000"
L10="+ref_start=1100 +lead0=0 +hold_from=2110 +stop_line0=3 +cycles=20000"
L10A="+ref_start=1100 +lead0=700 +lead1=0 +hold_from=996 +stop_line0=3 +cycles=20000"
run pass read4 "" $B $L5 +stop_word0=303
run pass read3 "" $B $L5 +stop_word0=455
run pass read5 "" $B $L5 +stop_word0=604
run pass read4 "" $B $L10 +stop_word0=402
run pass read3 "" $B $L10A +stop_word0=710
# Reset: at reset every row holds lap field 0 and words 3C3C3h. The input stops in mid-line within its first 256
# rows, at row positions 2 and 1.
R0="+ref_start=300 +lead0=0 +lead1=200 +pos1=1 +reset_lap=0 +stop_line0=0 +want_in0=1 +want_unwritten=1 +cycles=30000"
run pass read4 "" $R0 +stop_word0=200
run pass read5 "" $R0 +stop_word0=301
# bad inputs: with every row taken as written (written_rows 256 from reset on, so the read side checks the lap
# field alone, as release 1.2's did) the unwritten rows' words leave; with written_from one row early the last
# written row leaves black, and one row late the first unwritten row leaves.
run fail read4 "out_word 55555, expected 10200" $B $L5 +stop_word0=303 +written_all=1
run fail read3 "out_word 55555, expected 10200" $B $L5 +stop_word0=455 +written_all=1
run fail read5 "out_word 55555, expected 10200" $B $L5 +stop_word0=604 +written_all=1
run fail read4 "out_word aaaaa, expected 10200" $B $L10 +stop_word0=402 +written_all=1
run fail read3 "out_word aaaaa, expected 10200" $B $L10A +stop_word0=710 +written_all=1
run fail read4 "out_word 3c3c3, expected 10200" $R0 +stop_word0=200 +written_all=1
run fail read5 "out_word 3c3c3, expected 10200" $R0 +stop_word0=301 +written_all=1
run fail read4 "out_word 10200, expected 04071" $B $L5 +stop_word0=303 +written_from_error=-1
run fail read3 "out_word 55555, expected 10200" $B $L5 +stop_word0=455 +written_from_error=1
run fail read4 "out_word aaaaa, expected 10200" $B $L10 +stop_word0=402 +written_from_error=1
run fail read4 "out_word 3c3c3, expected 10200" $R0 +stop_word0=200 +written_from_error=1

# A lost write leaves a row of the previous lap while the input keeps sending: its words leave black, and the
# assertion fires.
run pass read4 "" +drop_at=20000 +cycles=30000 +verilator+error+limit+100
grep -q "no_stale_row" "$OUT"/read4.*drop_at=20000*verilator*.log \
  || { failed=$((failed + 1)); echo "FAIL  the row of the previous lap raised no assertion"; }
run fail read4 "g_side\[0\]\.u_read\.no_stale_row" +drop_at=20000 +cycles=30000

# bad inputs: each check fails once
run fail read4 "no_stale_row" +corrupt_at=20000 +cycles=30000
run fail read4 "expected 20000000" +corrupt_at=20000 +stale_clear=19000 +cycles=30000 +verilator+error+limit+100
run fail read4 "no_underflow" +starve_from=20000 +cycles=30000
run fail read4 "no_collision" +overfill_from=20000 +cycles=30000
# Words 45 cycles behind their tracker timing reach the ring after the read of an input that keeps sending.
run fail read4 "no_stale_row" +tracker_delay=45 +cycles=30000
run fail read4 "never in range" +record_delay=40 +want_in0=1 +cycles=30000
run fail read4 "FAIL cycle" +misplace=1 +cycles=30000

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
