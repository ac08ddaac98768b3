#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BUILD=build/unit_channel
MODELS="-DFUNCTIONAL tb/models/sg13g2_slgcp_1.v
  $SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
CHANNEL="rtl/xta_channel.sv rtl/xta_channel_ctrl.sv rtl/xta_capture.sv rtl/xta_average.sv
  rtl/xta_readout.sv rtl/xta_transform.sv rtl/xta_butterfly.sv rtl/xta_twiddle_map.sv
  rtl/xta_twiddle_address.sv rtl/xta_clock_gate.sv rtl/xta_sram_2p512x32.sv rtl/xta_sram_1p256x32.sv"
THREADS=2

bench() {
  name=$1
  shift
  mkdir -p $BUILD/$name
  verilator --binary --timing --assert -j $THREADS -Wno-fatal -Wno-lint -Wno-style \
    --top-module ${name}_tb -Mdir $BUILD/$name/obj -o ${name}_tb \
    tb/unit/${name}_tb.sv "$@" > $BUILD/$name/build.log 2>&1 \
    || { tail -20 $BUILD/$name/build.log; echo "$name: build failed"; exit 1; }
  $BUILD/$name/obj/${name}_tb > $BUILD/$name/run.log 2>&1 || true
  grep -v "^ERROR" $BUILD/$name/run.log | tail -4
  if grep -q "^BENCH PASS" $BUILD/$name/run.log && ! grep -q "BENCH FAIL\|%Error" $BUILD/$name/run.log; then
    echo "$name: pass"
  else
    grep "^ERROR" $BUILD/$name/run.log | head -5
    echo "$name: FAIL"
    exit 1
  fi
}

lint_one() {
  verilator --lint-only -Wall -Wno-fatal "$@" > $BUILD/lint.log 2>&1 || { cat $BUILD/lint.log; exit 1; }
  grep -E "^%Warning" $BUILD/lint.log | grep -v "/opt/pdk" || true
}

lint() {
  mkdir -p $BUILD
  for top in xta_sync xta_reset_sync xta_capture xta_average xta_channel_ctrl; do
    lint_one rtl/$top.sv --top-module $top
  done
  lint_one rtl/xta_clock_gate.sv tb/models/sg13g2_slgcp_1.v --top-module xta_clock_gate
  lint_one -DFUNCTIONAL rtl/xta_sram_1p512x32.sv $SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v --top-module xta_sram_1p512x32
  lint_one rtl/xta_readout.sv rtl/xta_twiddle_map.sv rtl/xta_twiddle_address.sv --top-module xta_readout
  lint_one $CHANNEL $MODELS --top-module xta_channel
}

# Generic synthesis with the macros and the gating cell as black boxes: no latch, and the cell count
synth() {
  mkdir -p $BUILD/synth
  TMPDIR=/tmp yosys -q -l $BUILD/synth/yosys.log -p "
    read_verilog -lib -DFUNCTIONAL $SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v
    read_verilog -lib -sv tb/models/sg13g2_slgcp_1.v
    read_slang --ignore-assertions --top xta_channel $(echo $CHANNEL)
    hierarchy -top xta_channel
    synth -top xta_channel
    select -assert-none t:\$dlatch t:\$_DLATCH_*
    tee -o $BUILD/synth/stat.txt stat" || { echo "synth: FAIL"; exit 1; }
  grep -E "cells$" $BUILD/synth/stat.txt
  echo "synth: pass, no latch"
}

target=${1:-all}
case $target in
  average) bench xta_average $CHANNEL $MODELS ;;
  readout) bench xta_readout rtl/xta_readout.sv rtl/xta_twiddle_map.sv rtl/xta_twiddle_address.sv ;;
  channel) bench xta_channel $CHANNEL $MODELS ;;
  lint) lint ;;
  synth) synth ;;
  all)
    lint
    bench xta_average $CHANNEL $MODELS
    bench xta_readout rtl/xta_readout.sv rtl/xta_twiddle_map.sv rtl/xta_twiddle_address.sv
    bench xta_channel $CHANNEL $MODELS
    synth
    ;;
  *) echo "targets: average readout channel lint synth all"; exit 2 ;;
esac
