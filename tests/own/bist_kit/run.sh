#!/bin/bash
# usage: run.sh NETLIST [--fault CASE]
# Runs the memory BIST of a gate-level netlist of shorebird_xpt in Icarus Verilog with the kit's models: the
# SRAM model RM_IHPSG13_1P_512x64_c2_bm_bist with its core model, and the standard-cell models, all read from
# $PDK_ROOT. The bench tb_bist_kit starts BIST by the register port and checks the result bits and every
# macro's BIST port (see its header). The script passes when BIST passes on all 16 macros.
# --fault CASE runs the same with the stuck-at cell that the case file gives (a line "stuck BANK WORD BIT VALUE",
# tests/cases/bist_kit_stuck.txt). The check must then fail: the script exits 1, and its last line is
# "FAIL: BIST_FAIL names bank BANK" when BIST_FAIL names that bank alone.
# Icarus evaluates the zero-delay cell models in delta cycles, so that a flop behind more clock buffers can take
# the new value of a flop before it. The run therefore simulates a copy of the netlist (q_delay.py) in which every
# flop's output reaches its net 0.1 ns after the clock edge; nothing else in the copy changes.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
netlist=${1:-}
mode=${2:-}
case_file=${3:-}
work=${BIST_KIT_DIR:-$root/build/bist_kit}
wall_limit=${BIST_KIT_WALL_S:-3600}

if [ -z "$netlist" ]; then
  echo "FAIL: usage: run.sh NETLIST [--fault CASE]"
  exit 1
fi
if [ ! -f "$netlist" ]; then
  echo "FAIL: no netlist $netlist"
  exit 1
fi
plusargs=()
case "$mode" in
  "") ;;
  --fault)
    if [ ! -f "$case_file" ]; then
      echo "FAIL: no fault case $case_file"
      exit 1
    fi
    fault=$(grep -v -E "^\s*(#|$)" "$case_file" || true)
    if ! [[ "$fault" =~ ^stuck\ ([0-9]|1[0-5])\ ([0-9]+)\ ([0-9]|[1-5][0-9]|6[0-3])\ ([01])$ ]] \
      || [ "${BASH_REMATCH[2]}" -gt 511 ]; then
      echo "FAIL: $case_file: expected one line \"stuck BANK WORD BIT VALUE\" (bank 0-15, word 0-511, bit 0-63)"
      exit 1
    fi
    plusargs=(+stuck_bank="${BASH_REMATCH[1]}" +stuck_addr="${BASH_REMATCH[2]}" +stuck_bit="${BASH_REMATCH[3]}"
      +stuck_value="${BASH_REMATCH[4]}")
    work=$work/fault
    ;;
  *)
    echo "FAIL: unknown option $mode"
    exit 1
    ;;
esac

# TOOLS AND MODELS
for tool in iverilog vvp python3 timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
version=$(iverilog -V 2>&1 | sed -n -E '1s/^Icarus Verilog version ([0-9]+)\..*/\1/p')
# Icarus 12 (/usr/bin on this machine) left every pin of the slice unknown in this run.
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  echo "FAIL: Icarus Verilog 13 or newer needed, found: $(iverilog -V 2>&1 | head -1)"
  exit 1
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL: PDK_ROOT is not set"
  exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=("$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for file in "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: no model $file"
    exit 1
  fi
done
macros=$(grep -c "^\s*RM_IHPSG13_1P_512x64_c2_bm_bist " "$netlist" || true)
if [ "$macros" != 16 ]; then
  echo "FAIL: $macros instances of RM_IHPSG13_1P_512x64_c2_bm_bist in $netlist, expected 16"
  exit 1
fi
mkdir -p "$work"
echo "- netlist $netlist ($(sha256sum "$netlist" | cut -c1-12))"
echo "- $(iverilog -V 2>&1 | head -1)"

# NETLIST COPY WITH FLOP OUTPUT DELAYS
start=$SECONDS
if ! python3 "$here/q_delay.py" "$netlist" "$work/netlist_q.v"; then
  echo "FAIL: the netlist copy was not made"
  exit 1
fi

# BUILD
# Without -gspecify Icarus skips the specify blocks and connects the models' delayed timing-check signals to
# the undelayed ones; it runs no timing check in either case.
if ! iverilog -g2012 -s tb_bist_kit -o "$work/sim.vvp" "${models[@]}" "$root/rtl/xpt_pkg.sv" \
  "$work/netlist_q.v" "$here/bist_kit_monitor.sv" "$here/tb_bist_kit.sv" > "$work/build.log" 2>&1; then
  grep -v -E "Timing checks are not supported|ifnone with an edge-sensitive path" "$work/build.log" | tail -20
  echo "FAIL: the simulation does not build"
  exit 1
fi
echo "- built in $((SECONDS - start)) s"

# RUN
start=$SECONDS
status=0
timeout "$wall_limit" vvp -n "$work/sim.vvp" "${plusargs[@]}" > "$work/sim.log" 2>&1 || status=$?
grep -E "^(- |FAIL|BIST_KIT)" "$work/sim.log" | head -80
echo "- simulated in $((SECONDS - start)) s, log $work/sim.log"
if [ "$status" -eq 124 ]; then
  echo "FAIL: time-out: the simulation ran longer than $wall_limit s"
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "FAIL: vvp exit status $status"
  exit 1
fi
if [ "$(grep -c "^BIST_KIT " "$work/sim.log")" -eq 1 ] && grep -q "^BIST_KIT PASS$" "$work/sim.log" \
  && ! grep -q "^FAIL" "$work/sim.log"; then
  echo "PASS: BIST passes on all 16 macros"
  exit 0
fi
# The failure names the banks that BIST_FAIL names, when the other failed checks are only those that follow from
# a failed bank: BIST_CTRL without pass, the bank's bit, and reads of the bank that differ from the written data.
failed=$(sed -n -E 's/^- banks failed by BIST_FAIL: (.*)$/\1/p' "$work/sim.log")
if [ -z "$failed" ] || [ "$failed" = none ]; then
  echo "FAIL: BIST_FAIL names no bank, and other checks failed"
  exit 1
fi
banks=$(echo "$failed" | tr ' ' '|')
explained="^FAIL: (BIST_CTRL: no pass|bank ($banks): (BIST_FAIL bit reads 1|[0-9]+ reads differ from the written data))$"
others=$(grep "^FAIL" "$work/sim.log" | grep -c -v -E "$explained" || true)
if [ "$others" -ne 0 ]; then
  echo "FAIL: BIST_FAIL names bank $failed, and $others other checks failed"
elif [[ "$failed" == *" "* ]]; then
  echo "FAIL: BIST_FAIL names banks $failed"
else
  echo "FAIL: BIST_FAIL names bank $failed"
fi
exit 1
