#!/usr/bin/env bash
# scripts/reset_start.sh OUT TOP_NETLIST CHANNEL_NETLIST
set -uo pipefail
cd "$(dirname "$0")/.."
out=$1
top_netlist=$2
channel_netlist=$3
seeds=${RESET_START_SEEDS:-1 2 3}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${SIM_CELLS:-build/sim_checks/cells.v}
mkdir -p "$out"

for source in "$top_netlist" "$channel_netlist" "$cells"; do
    if [ ! -f "$source" ]; then
        echo "FAIL  $source does not exist"
        echo "RESET START FAIL"
        exit 1
    fi
done

# EXPECTED COUNTS
# Every flop of the top and of its four partitions must be seen by the bench.
count_flops() {
    grep -cE '^\s*sg13g2_s?dfrbpq_[12]\s' "$1"
}
partitions=$(grep -cE '^\s*xta_channel\s' "$top_netlist")
expected=$(( $(count_flops "$top_netlist") + partitions * $(count_flops "$channel_netlist") ))
if [ "$partitions" -ne 4 ] || [ "$expected" -eq 0 ]; then
    echo "FAIL  $partitions partitions and $expected flops in $top_netlist"
    echo "RESET START FAIL"
    exit 1
fi

# FILE LIST
{
    echo $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    echo $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    echo $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
    echo $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
    echo $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
    echo "$cells"
    ls tb/models/*.v
    echo "$top_netlist"
    echo "$channel_netlist"
    echo scripts/reset_start.sv
} > "$out/files.f"

# RUNS
# One run for each seed, each from its own random register state.
failed=0
for seed in $seeds; do
    log=$out/seed$seed.log
    SIM_SEED=$seed RANDOM_START=xta_top tools/sim_run.sh "$out/files.f" reset_start > "$log" 2>&1
    status=$?
    registers=$(sed -n 's/^registers \([0-9]*\)$/\1/p' "$log")
    held=$(sed -n 's/^held in reset \([0-9]*\)$/\1/p' "$log")
    kept=$(sed -n 's/^kept their start \([0-9]*\)$/\1/p' "$log")
    closed=$(sed -n 's/^clock gates [0-9]*, of synthesis closed in reset \([0-9]*\)$/\1/p' "$log")
    verdict=$(grep -E '^RESET START (PASS|FAIL)' "$log" | tail -1)
    if [ "$status" -ne 0 ] || [ -z "$verdict" ] || [ -z "$registers" ]; then
        tail -15 "$log"
        echo "FAIL  seed $seed: the run ended without a verdict (exit $status), log in $log"
        failed=1
    elif [ "$registers" -ne "$expected" ]; then
        echo "FAIL  seed $seed: $registers flops seen, $expected in the netlists"
        failed=1
    elif [ "$verdict" != "RESET START PASS" ]; then
        grep -m5 '^KEPT' "$log"
        echo "FAIL  seed $seed: $kept of $held cleared flops kept their start, $closed gates of synthesis closed in reset"
        failed=1
    else
        echo "PASS  seed $seed: $held of $registers flops held in reset, all cleared, $closed gates of synthesis closed in reset"
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "RESET START FAIL"
    exit 1
fi
echo "RESET START PASS"
