#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${1:-$ROOT/build/unit_ctrl}
KIT=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TESTS=$ROOT/tests/unit/ctrl
JOBS=2
TIMEOUT=600

mkdir -p "$BUILD/logs"
cd "$ROOT" || exit 2

failures=0
runs=0

# build NAME TOP [verilator arguments and files]
build() {
  local name=$1 top=$2
  shift 2
  echo "build $name"
  if ! timeout $TIMEOUT verilator --binary --timing --assert -j $JOBS --threads 1 -O2 \
      -Wno-fatal -Wno-ZERODLY -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND --timescale 1ns/1ps \
      -Mdir "$BUILD/$name" --top-module "$top" -o tb "$@" > "$BUILD/logs/build_$name.log" 2>&1; then
    echo "FAIL build $name (see $BUILD/logs/build_$name.log)"
    failures=$((failures + 1))
  fi
}

# expect_pass LABEL NAME [plusargs]: exit 0 and RESULT PASS
expect_pass() {
  local label=$1 name=$2
  shift 2
  local log=$BUILD/logs/$label.log
  runs=$((runs + 1))
  timeout $TIMEOUT "$BUILD/$name/tb" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q "^RESULT PASS" "$log"; then
    echo "pass  $label"
  else
    echo "FAIL  $label (exit $status, see $log)"
    failures=$((failures + 1))
  fi
}

# expect_fail LABEL NAME PATTERN [plusargs]: a bad input must fail the run with PATTERN in its log
expect_fail() {
  local label=$1 name=$2 pattern=$3
  shift 3
  local log=$BUILD/logs/$label.log
  runs=$((runs + 1))
  timeout $TIMEOUT "$BUILD/$name/tb" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && [ $status -ne 124 ] && grep -q -- "$pattern" "$log"; then
    echo "pass  $label (fails as it must: $(grep -m1 -- "$pattern" "$log" | cut -c1-90))"
  else
    echo "FAIL  $label (exit $status, '$pattern' expected, see $log)"
    failures=$((failures + 1))
  fi
}

# expect_window LABEL NAME: the top-level bench's BIST case passes, and the access rule checker in each of the 16
# sram_banks saw both runs' four A_BIST_EN changes and no error
expect_window() {
  local label=$1 name=$2
  local log=$BUILD/logs/$label.log
  runs=$((runs + 1))
  timeout $TIMEOUT "$BUILD/$name/tb" +test=bist +period_ns=8.333 > "$log" 2>&1
  local status=$?
  local clean before after
  clean=$(grep -c "^BIST WINDOW .*: 4 A_BIST_EN changes, 0 errors" "$log")
  before=$(sed -n -E 's/^BIST WINDOW .* ([0-9]+) cycles before a rise$/\1/p' "$log" | sort -n | head -1)
  after=$(sed -n -E 's/^BIST WINDOW .* ([0-9]+) cycles after a fall at the earliest$/\1/p' "$log" | sort -n | head -1)
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && [ "$clean" -eq 16 ]; then
    echo "pass  $label (16 macros; nearest scheduler accesses $before cycles before a rise, $after after a fall)"
  else
    echo "FAIL  $label (exit $status, $clean of 16 macros clean, see $log)"
    failures=$((failures + 1))
  fi
}

# BUILDS
# A copy of the package with other delays shows that the delay lines follow the constants.
mkdir -p "$BUILD/package_variant"
sed -e 's/DECISION_DELAY = [0-9]*;/DECISION_DELAY = 45;/' -e 's/OUTPUT_LATENCY = [0-9]*;/OUTPUT_LATENCY = 40;/' \
  rtl/xpt_pkg.sv > "$BUILD/package_variant/xpt_pkg.sv"
if ! grep -q "DECISION_DELAY = 45;" "$BUILD/package_variant/xpt_pkg.sv" \
    || ! grep -q "OUTPUT_LATENCY = 40;" "$BUILD/package_variant/xpt_pkg.sv"; then
  echo "FAIL package variant: constants not found in rtl/xpt_pkg.sv"
  failures=$((failures + 1))
fi

# A copy of the controller with the entry steps of a slice that took hold straight: a scheduler access then
# reaches the macro pins two cycles before A_BIST_EN rises, and the access rule checks must fail.
mkdir -p "$BUILD/old_steps"
sed -e "s/ENTER_ENABLE = 3'd2;/ENTER_ENABLE = 3'd1;/" -e "s/ENTER_END = 3'd4;/ENTER_END = 3'd3;/" \
  rtl/mbist_ctrl.sv > "$BUILD/old_steps/mbist_ctrl.sv"
if ! grep -q "ENTER_ENABLE = 3'd1;" "$BUILD/old_steps/mbist_ctrl.sv" \
    || ! grep -q "ENTER_END = 3'd3;" "$BUILD/old_steps/mbist_ctrl.sv"; then
  echo "FAIL old entry steps: constants not found in rtl/mbist_ctrl.sv"
  failures=$((failures + 1))
fi

build ref tb_ref_timing rtl/xpt_pkg.sv rtl/ref_timing.sv $TESTS/tb_ref_timing.sv
build ref_variant tb_ref_timing "$BUILD/package_variant/xpt_pkg.sv" rtl/ref_timing.sv $TESTS/tb_ref_timing.sv
build xbar tb_xbar_out rtl/xpt_pkg.sv rtl/clk_gate.sv tests/models/sg13g2_slgcp_1.sv rtl/ref_timing.sv \
  rtl/xbar_group.sv rtl/out_lane.sv $TESTS/tb_xbar_out.sv
build reg tb_reg_port rtl/xpt_pkg.sv rtl/clk_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
  tests/models/sg13g2_slgcp_1.sv rtl/reg_port.sv $TESTS/tb_reg_port.sv
build bist tb_bist -DFUNCTIONAL rtl/xpt_pkg.sv rtl/clk_gate.sv tests/models/sg13g2_slgcp_1.sv rtl/sram_bank.sv \
  rtl/mbist_cmp.sv rtl/mbist_ctrl.sv $KIT/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $KIT/RM_IHPSG13_1P_512x64_c2_bm_bist.v $TESTS/tb_bist.sv
build bist_old_steps tb_bist -DFUNCTIONAL rtl/xpt_pkg.sv rtl/clk_gate.sv tests/models/sg13g2_slgcp_1.sv \
  rtl/sram_bank.sv rtl/mbist_cmp.sv "$BUILD/old_steps/mbist_ctrl.sv" $KIT/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $KIT/RM_IHPSG13_1P_512x64_c2_bm_bist.v $TESTS/tb_bist.sv
mapfile -t RTL < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
build top_window tb_shorebird_xpt -DFUNCTIONAL -Itb -Wno-lint -Wno-style tests/models/sg13g2_slgcp_1.sv \
  $KIT/RM_IHPSG13_1P_512x64_c2_bm_bist.v $KIT/RM_IHPSG13_1P_core_behavioral_bm_bist.v "${RTL[@]}" \
  tb/tb_shorebird_xpt.sv $TESTS/bist_window.sv
build bist_faulty tb_bist rtl/xpt_pkg.sv rtl/clk_gate.sv tests/models/sg13g2_slgcp_1.sv rtl/sram_bank.sv \
  rtl/mbist_cmp.sv rtl/mbist_ctrl.sv $TESTS/faulty_sram.sv $TESTS/tb_bist.sv

# REFERENCE TIMING
expect_pass ref_seed1 ref +verilator+seed+1
expect_pass ref_seed2 ref +verilator+seed+2
expect_pass ref_variant ref_variant +verilator+seed+3
expect_fail ref_bad_input ref "ERROR cycle" +break

# CROSSBAR AND OUT LANES
expect_pass xbar_seed1 xbar +verilator+seed+1
expect_pass xbar_seed2 xbar +verilator+seed+2
expect_fail xbar_bad_word xbar "ERROR cycle.*xbar_word" +break_xbar
expect_fail xbar_bad_collision xbar "takes the old shadow" +break_collision
expect_fail xbar_bad_switch_line xbar "most swaps in one cycle" +break_switch

# REGISTER PORT, random clock phases
for seed in 1 2 3 4 5 6 7 8; do
  expect_pass reg_seed$seed reg +verilator+seed+$seed
done
expect_fail reg_bad_read reg "read of 0x" +break_read
expect_fail reg_bad_access_count reg "bus accesses for one transfer" +break_ops
expect_fail reg_request_not_held reg "held across the reg_clk reset was taken" +break_held

# BIST ON THE MACRO MODEL
expect_pass bist_good bist +verilator+seed+1
expect_fail bist_traffic_ignores_hold bist "Assertion failed" +break_traffic
expect_fail bist_good_reported_faulty bist "BIST_FAIL after the run" +expect_fail_bank=3
expect_fail bist_old_entry_steps bist_old_steps "access within two cycles before" +verilator+seed+1
expect_window bist_top_window top_window

# BIST ON THE FAULTY MODEL: each fault is found in its bank only
fault() {
  local label=$1
  shift
  expect_pass "bist_fault_$label" bist_faulty "$@"
}
fault sa0 +fault=sa0 +fault_bank=0 +fault_addr=100 +fault_bit=13 +expect_fail_bank=0
fault sa1 +fault=sa1 +fault_bank=5 +fault_addr=0 +fault_bit=0 +expect_fail_bank=5
fault tf_rise +fault=tf_rise +fault_bank=7 +fault_addr=511 +fault_bit=63 +expect_fail_bank=7
fault tf_fall +fault=tf_fall +fault_bank=15 +fault_addr=257 +fault_bit=32 +expect_fail_bank=15
for kind in cfin_rise cfin_fall cfid_rise0 cfid_rise1 cfid_fall0 cfid_fall1 cfst00 cfst01 cfst10 cfst11 af; do
  fault ${kind}_above +fault=$kind +fault_bank=9 +fault_addr=100 +fault_bit=13 +aggressor_addr=101 \
    +aggressor_bit=13 +expect_fail_bank=9
  fault ${kind}_below +fault=$kind +fault_bank=2 +fault_addr=300 +fault_bit=7 +aggressor_addr=44 \
    +aggressor_bit=8 +expect_fail_bank=2
done
# A fault present in the first run only: the second run must clear the fail flag and pass.
fault first_run_only +fault=sa0 +fault_bank=4 +fault_runs=1 +expect_fail_bank=4 +expect_fail_runs=1
expect_fail bist_faulty_reported_good bist_faulty "BIST_CTRL after the run" +fault=tf_fall +fault_bank=11 \
  +no_direct_compare
expect_fail bist_fault_missing bist_faulty "BIST_FAIL after the run" +fault=none +expect_fail_bank=6

echo "$runs runs, $failures not as expected"
if [ $failures -ne 0 ] || [ $runs -eq 0 ]; then
  exit 1
fi
