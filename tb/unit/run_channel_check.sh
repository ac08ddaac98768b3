#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_channel_check
mkdir -p "$build"

# Every fault must break at least one rule, and the clean sequence none.
verilator --binary --timing -j 1 --top-module xta_channel_check_tb -Wno-fatal -Wno-lint -Wno-style \
  -Mdir "$build/obj" "$root/tb/xta_channel_check.sv" "$root/tb/unit/xta_channel_check_tb.sv" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "checker bench build failed"
  exit 1
}
"$build/obj/Vxta_channel_check_tb" +verilator+error+limit+100000 > "$build/run.log" 2>&1 || true
grep -E '^fault|^  expected' "$build/run.log"
grep -q '^CHECKER PASS$' "$build/run.log" || { echo "checker bench failed"; exit 1; }
echo "checker bench passed"
