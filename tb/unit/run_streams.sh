#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_streams
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
units=(xta_async_fifo xta_fab_if xta_cmd_decode xta_result)
mkdir -p "$build"

rtl=(
  "$root/rtl/xta_sync.sv"
  "$root/rtl/xta_reset_sync.sv"
  "$root/rtl/xta_clock_gate.sv"
  "$root/rtl/xta_sram_1p512x32.sv"
  "$root/rtl/xta_async_fifo.sv"
  "$root/rtl/xta_fab_if.sv"
  "$root/rtl/xta_cmd_decode.sv"
  "$root/rtl/xta_result.sv"
)
models=(
  "$root/tb/models/sg13g2_slgcp_1.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# LINT
printf '`verilator_config\nlint_off -file "%s/*"\nlint_off -file "%s/tb/models/*"\n' \
  "$PDK_ROOT" "$root" > "$build/models.vlt"
for unit in "${units[@]}"; do
  verilator --lint-only -Wall -DFUNCTIONAL --top-module "$unit" \
    "$build/models.vlt" "${rtl[@]}" "${models[@]}"
done

# LATCHES
# read_slang turns an incomplete combinational block into a logic loop, so
# loops are checked as well as latch cells.
for unit in "${units[@]}"; do
  yosys -q -l "$build/synth_$unit.log" -p "
    read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
    read_slang ${rtl[*]} --top $unit
    hierarchy -check -top $unit
    proc
    check -assert
    select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr
    synth -top $unit -flatten
    check -assert
    select -assert-none t:\$_DLATCH* t:\$_DLATCHSR* t:\$_SR_*
    tee -o $build/stat_$unit.txt stat" > /dev/null
done
echo "no latch in ${units[*]}"

# SIMULATION
verilator --binary --timing -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  --top-module xta_streams_tb --Mdir "$build/obj" -o streams_tb \
  "$build/models.vlt" "${rtl[@]}" "${models[@]}" "$root/tb/unit/xta_streams_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

"$build/obj/streams_tb" +verilator+seed+"${SEED:-1}" | tee "$build/sim.log"
grep -q '^[0-9]* passed, 0 failed$' "$build/sim.log"
