#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_top}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
threads=${THREADS:-2}

run_bench() {
  local top=$1
  shift
  local dir=$build/$top
  rm -rf "$dir"
  mkdir -p "$dir"
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --top-module "$top" --Mdir "$dir" -o "$top" \
    "$@" "$root/tb/unit/$top.sv" > "$dir/build.log" 2>&1 || {
      tail -n 30 "$dir/build.log"
      echo "FAIL $top: build"
      return 1
    }
  "$dir/$top" | tee "$dir/run.log"
  grep -q "^PASS $top" "$dir/run.log"
}

target=${1:-all}

if [[ $target == all || $target == datapath ]]; then
  run_bench xta_datapath_tb \
    "$root/rtl/xta_deconv.sv" "$root/rtl/xta_db.sv" "$root/rtl/xta_sram_1p512x32.sv" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
fi

if [[ $target == all || $target == sequencer ]]; then
  run_bench xta_sequencer_tb "$root/rtl/xta_sequencer.sv"
fi
