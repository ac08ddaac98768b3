#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl_dir=$root/rtl
build=$root/build/unit_stream_cases
threads=${THREADS:-2}
all_cases=(abort_idle fab_reset_last fab_reset_last4 fab_reset_before_last fab_reset_taken fab_reset_taken2
  fab_reset_taken4 core_reset_cmd)
cases=()
plusargs=()

while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl) rtl_dir=$(cd "$2" && pwd); shift 2 ;;
    --out) build=$2; shift 2 ;;
    +case=*) cases+=("${1#+case=}"); shift ;;
    +*) plusargs+=("$1"); shift ;;
    *) echo "usage: $0 [--rtl DIR] [--out DIR] [+case=NAME ...] [+PLUSARG ...]"; exit 2 ;;
  esac
done
if [[ ${#cases[@]} -eq 0 ]]; then
  cases=("${all_cases[@]}")
fi
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Every case gets a verdict line, so a bench that does not build fails each.
fail_all() {
  for name in "${cases[@]}"; do
    echo "FAIL case $name: $1"
  done
  echo "FAIL stream cases"
  exit 1
}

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
[[ ${#rtl[@]} -gt 0 ]] || fail_all "no RTL in $rtl_dir"
bench=("$root/tb/xta_tb_pkg.sv" "$root/tb/unit/xta_stream_cases_tb.sv")

# LINT
# The bench's random delays are never zero, so ZERODLY is off.
verilator --lint-only --timing -Wno-fatal -Wno-ZERODLY -DFUNCTIONAL --timescale 1ns/1fs --top-module xta_stream_cases_tb \
  "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$build/lint.log" 2>&1 \
  || { tail -20 "$build/lint.log"; fail_all "bench did not pass lint, see $build/lint.log"; }
if grep -A3 "^%Warning[^ ]* [^ ]*/xta_stream_cases_tb\.sv:" "$build/lint.log"; then
  fail_all "lint warnings in the bench, see $build/lint.log"
fi

# BUILD
verilator --binary --timing -j "$threads" -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module xta_stream_cases_tb --Mdir "$build/obj" -o stream_cases_tb \
  "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; fail_all "bench did not build, see $build/build.log"; }

# RUN
# Each case is a simulation of its own, THREADS of them at a time. A case
# that runs past the wall-clock limit is stopped and fails.
limit=${CASE_LIMIT:-1800}
run_case() {
  local name=$1
  local start=$SECONDS
  local status=0
  timeout "$limit" "$build/obj/stream_cases_tb" +verilator+rand+reset+2 +verilator+seed+"${SEED:-7}" \
    +case="$name" "${plusargs[@]}" > "$build/$name.log" 2>&1 || status=$?
  echo "$status $((SECONDS - start))" > "$build/$name.status"
}

rm -f "$build"/*.status
for name in "${cases[@]}"; do
  while [[ $(jobs -rp | wc -l) -ge $threads ]]; do
    wait -n || true
  done
  run_case "$name" &
done
wait

# VERDICTS
failed=0
for name in "${cases[@]}"; do
  log=$build/$name.log
  read -r status seconds < "$build/$name.status" || { status=255; seconds=0; }
  line=$(grep -m1 -E "^(PASS|FAIL) case $name( |:)" "$log" || true)
  if [[ $status -eq 124 ]]; then
    line="FAIL case $name: did not finish in $limit s"
  elif [[ -z $line ]]; then
    line="FAIL case $name: no verdict (exit $status), see $log"
  elif [[ $line == PASS* && $status -ne 0 ]]; then
    line="FAIL case $name: exit $status after its PASS line, see $log"
  fi
  [[ $line == PASS* ]] || failed=1
  echo "$line ($seconds s)"
done
if [[ $failed -ne 0 ]]; then
  echo "FAIL stream cases"
  exit 1
fi
echo "PASS stream cases"
