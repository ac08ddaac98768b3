#!/bin/sh
set -u
cd "$(dirname "$0")/.."

TESTS_ALL="workload remote backpressure commands limits fullscale reset_core reset_fab reset_both reset_sweep abort_restart reset_release"
SIMULATOR=verilator
case "${1:-}" in
  verilator|fourstate) SIMULATOR=$1; shift ;;
esac
TESTS=${*:-$TESTS_ALL}
BUILD=build/tb
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $BUILD

# FILE LIST
{
  echo $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  echo $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  echo $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  echo $SRAM/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  echo $SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  ls tb/models/*.v
  ls rtl/*_pkg.sv 2>/dev/null
  ls rtl/*.sv | grep -v '_pkg\.sv$'
  echo tb/xta_tb_pkg.sv
  echo tb/xta_channel_check.sv
  echo tb/xta_tb.sv
  echo tb/xta_tb_checks.sv
  # The partition port rules reach inside the design, which sign-off's own
  # runs of the bench do not allow, so only this script turns them on.
  echo +define+XTA_PORT_CHECKS
} > $BUILD/files.f

# BUILD
if [ $SIMULATOR = verilator ]; then
  verilator --binary --timing -j 2 --top-module xta_tb_checks --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    -Mdir $BUILD/obj -f $BUILD/files.f > $BUILD/build.log 2>&1 || {
    tail -20 $BUILD/build.log
    echo "testbench build failed"
    exit 1
  }
fi

# RUNS
failed=0
for test in $TESTS; do
  log=$BUILD/$test.$SIMULATOR.log
  begin=$(date +%s.%N)
  if [ $SIMULATOR = verilator ]; then
    $BUILD/obj/Vxta_tb_checks +test=$test +period_ns=7.8125 +verilator+error+limit+1000 \
      +verilator+rand+reset+2 +verilator+seed+7 > $log 2>&1
  else
    tools/sim_run.sh $BUILD/files.f xta_tb_checks +test=$test > $log 2>&1
  fi
  end=$(date +%s.%N)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' $log | tail -1)
  verdict="${verdict:-no verdict}"
  errors=$(grep -c -E '%Error|^ERROR:|Assertion failed' $log)
  if [ "$verdict" != "BENCH PASS" ] || [ $errors -ne 0 ]; then
    failed=$((failed + 1))
  fi
  printf '%-14s %-11s %4d errors %6.1f s\n' $test "$verdict" $errors $(awk "BEGIN { print $end - $begin }")
done
[ $failed -eq 0 ] || { echo "$failed tests failed"; exit 1; }
