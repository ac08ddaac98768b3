#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_transform
mkdir -p "$build"
cd "$build"

rtl=("$root/rtl/xta_transform.sv" "$root/rtl/xta_butterfly.sv" "$root/rtl/xta_twiddle_map.sv" "$root/rtl/xta_twiddle_address.sv")
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
memories=("$root/rtl/xta_sram_2p512x32.sv" "$root/rtl/xta_sram_1p256x32.sv"
  "$models/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$models/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
target=${1:-all}
jobs=2

lint() {
  for count in 1 2; do
    verilator --lint-only -Wall -Wno-SYMRSVDWORD -GBUTTERFLIES=$count --top-module xta_transform "${rtl[@]}"
  done
}

butterfly() {
  verilator --binary --timing --assert -j $jobs -Wno-fatal --top-module xta_butterfly_tb -Mdir butterfly_obj \
    "$root/tb/unit/xta_butterfly_tb.sv" "$root/rtl/xta_butterfly.sv" > butterfly_build.log 2>&1
  ./butterfly_obj/Vxta_butterfly_tb +verilator+error+limit+20 | tee butterfly.log
  grep -q '^PASS xta_butterfly' butterfly.log
}

# transform_run COUNT MACROS DIR RTL...
# Returns 1 when the bench fails. A build that fails stops the script.
transform_run() {
  local count=$1 macros=$2 dir=$3
  shift 3
  if ! verilator --binary --timing --assert -j $jobs -Wno-fatal -DFUNCTIONAL --top-module xta_transform_tb \
      -GBUTTERFLIES=$count -GMACROS=$macros -Mdir "$dir" \
      "$root/tb/unit/xta_transform_tb.sv" "$@" "${memories[@]}" > "$dir.build.log" 2>&1; then
    echo "build failed, see $build/$dir.build.log"
    exit 1
  fi
  "./$dir/Vxta_transform_tb" +verilator+error+limit+20 > "$dir.log" 2>&1 || true
  grep -q "^PASS xta_transform BUTTERFLIES=$count" "$dir.log"
}

transform() {
  for count in 2 1; do
    transform_run $count 0 transform$count "${rtl[@]}" || { cat transform$count.log; exit 1; }
    grep -E '^CASE|^PASS' transform$count.log
  done
}

# Banks and table through the wrappers and the kit's functional SRAM models
macros() {
  transform_run 2 1 macros "${rtl[@]}" || { cat macros.log; exit 1; }
  grep -E '^CASE|^PASS' macros.log
}

# Each mutant is a sed expression on one file, run on the butterfly bench or
# the transform bench at one or two butterflies. The bench must fail on it.
mutants() {
  local survivors=0 killed
  while IFS='|' read -r bench file expression; do
    rm -rf mutant && mkdir mutant
    cp "${rtl[@]}" mutant/
    sed -i "$expression" "mutant/$file"
    killed=1
    if cmp -s "mutant/$file" "$root/rtl/$file"; then
      echo "MUTANT NOT APPLIED $file $expression"
      killed=0
    elif [ "$bench" = butterfly ]; then
      if ! verilator --binary --timing --assert -j $jobs -Wno-fatal --top-module xta_butterfly_tb -Mdir mutant_obj \
          "$root/tb/unit/xta_butterfly_tb.sv" mutant/xta_butterfly.sv > mutant_obj.build.log 2>&1; then
        echo "build failed, see $build/mutant_obj.build.log"
        exit 1
      fi
      if ./mutant_obj/Vxta_butterfly_tb +verilator+error+limit+20 2>&1 | grep -q '^PASS'; then
        killed=0
      fi
    elif transform_run "$bench" 0 mutant_obj mutant/*.sv; then
      killed=0
    else
      grep -m 2 -E 'Error|FAIL' mutant_obj.log | sed 's/^/    /'
    fi
    if [ $killed -eq 1 ]; then
      echo "mutant killed: $bench $file $expression"
    else
      echo "MUTANT SURVIVED $bench $file $expression"
      survivors=$((survivors + 1))
    fi
    rm -rf mutant_obj
  done <<'LIST'
2|xta_butterfly.sv|s/31'sd16384;/31'sd16383;/
butterfly|xta_butterfly.sv|s/diff_re  <= 17'(a_re_shifted) - 17'(b_re_shifted);/diff_re  <= 17'(16'(a_re_shifted - b_re_shifted));/
butterfly|xta_butterfly.sv|s/assign w_re_low  = {1'b0, sum_w_re\[7:0\]};/assign w_re_low  = 9'(signed'(sum_w_re[7:0]));/
2|xta_twiddle_map.sv|s/16'sd23170/16'sd23171/
2|xta_twiddle_map.sv|s/wi = -near;/wi = near;/
2|xta_twiddle_address.sv|s/8'd0 - k\[7:0\]/8'd255 - k[7:0]/
2|xta_transform.sv|s/TAP_LOAD_WRITE = (BUTTERFLIES == 2) ? 10 : 13;/TAP_LOAD_WRITE = (BUTTERFLIES == 2) ? 9 : 13;/
1|xta_transform.sv|s/TAP_LOAD_WRITE = (BUTTERFLIES == 2) ? 10 : 13;/TAP_LOAD_WRITE = (BUTTERFLIES == 2) ? 10 : 12;/
2|xta_transform.sv|s/PASS_DEPTH     = 8;/PASS_DEPTH     = 7;/
2|xta_transform.sv|s/LOAD_DEPTH     = (BUTTERFLIES == 2) ? 11 : 15;/LOAD_DEPTH     = (BUTTERFLIES == 2) ? 10 : 15;/
1|xta_transform.sv|s/LOAD_DEPTH     = (BUTTERFLIES == 2) ? 11 : 15;/LOAD_DEPTH     = (BUTTERFLIES == 2) ? 11 : 14;/
2|xta_transform.sv|s/amount = 5'(position - 11);/amount = 5'(position - 12);/
2|xta_transform.sv|s/16'sd23170;/16'sd23171;/
2|xta_transform.sv|s/16'sd11585;/16'sd11584;/
2|xta_transform.sv|s/(value >= limit) || (value <= -limit)/(value >= limit) || (value < -limit)/
2|xta_transform.sv|s/return {slot\[0\], slot\[1\], step};/return {slot[1], slot[0], step};/
2|xta_transform.sv|s/read_a_addr\[bank ^ 2'd2\] = word\[9:1\];/read_a_addr[bank ^ 2'd1] = word[9:1];/
2|xta_transform.sv|s/a_en\[bank\]    = read_a\[bank\] | (write_valid\[bank\] \& ~abort);/a_en[bank]    = read_a[bank] | write_valid[bank];/
2|xta_transform.sv|s/exponent_sum <= exponent_sum + 6'(next_shift);/exponent_sum <= exponent_sum + 6'(shift);/
1|xta_transform.sv|s/lower_y <= lane_y\[0\];/lower_y <= lane_x[0];/
LIST
  rm -rf mutant mutant_obj
  [ "$survivors" -eq 0 ]
}

synth() {
  yosys -q -l synth.log -p "read_slang ${rtl[*]}; synth -top xta_transform; stat; tee -o latches.txt select -list t:\$*latch* t:\$dlatch*" > /dev/null
  grep -E 'Number of cells|cells$' synth.log | tail -3
  if [ -s latches.txt ]; then
    echo "latches found"
    cat latches.txt
    exit 1
  fi
}

case $target in
  lint) lint ;;
  butterfly) butterfly ;;
  transform) transform ;;
  mutants) mutants ;;
  synth) synth ;;
  macros) macros ;;
  all) lint; butterfly; transform; macros ;;
  *) echo "unknown target $target"; exit 2 ;;
esac
