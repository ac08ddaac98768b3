#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$root/rtl
build=$root/build/unit_fab_reset_write
threads=${THREADS:-2}

while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl) rtl_dir=$(cd "$2" && pwd); shift 2 ;;
    --out) build=$2; shift 2 ;;
    --) shift; break ;;
    +*) break ;;
    *) echo "usage: $0 [--rtl DIR] [--out DIR] [+PLUSARG ...]"; exit 2 ;;
  esac
done
mkdir -p "$build"

sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$root/tb/models/sg13g2_slgcp_1.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
)
mapfile -t rtl < <(ls "$rtl_dir"/*.sv)
bench=$root/tb/unit/xta_fab_reset_write_tb.sv

# LINT
# Warnings count in the bench alone, since the top's RTL keeps those of its
# partition port arrays, which the other runners see.
verilator --lint-only --timing -Wno-fatal -DFUNCTIONAL --timescale 1ns/1fs --top-module xta_fab_reset_write_tb \
  "${models[@]}" "${rtl[@]}" "$bench" > "$build/lint.log" 2>&1 \
  || { tail -20 "$build/lint.log"; echo "FAIL lint"; exit 1; }
if grep -A3 "^%Warning.*$(basename "$bench")" "$build/lint.log"; then
  echo "FAIL lint"
  exit 1
fi

# BUILD
verilator --binary --timing -j "$threads" -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module xta_fab_reset_write_tb --Mdir "$build/obj" -o fab_reset_write_tb \
  "${models[@]}" "${rtl[@]}" "$bench" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "FAIL build"; exit 1; }

# RUN
status=0
"$build/obj/fab_reset_write_tb" +verilator+rand+reset+2 +verilator+seed+11 "$@" > "$build/sim.log" 2>&1 || status=$?
grep -v '^ *[0-9.]* ns ERROR' "$build/sim.log" | tail -20
grep -m 10 ' ERROR ' "$build/sim.log" || true
if [[ $status -ne 0 ]] || ! grep -q '^BENCH PASS$' "$build/sim.log"; then
  echo "FAIL fabric reset across a CONTROL write (exit $status), see $build/sim.log"
  exit 1
fi
echo "PASS fabric reset across a CONTROL write"
