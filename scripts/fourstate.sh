#!/usr/bin/env bash
# scripts/fourstate.sh OUT SOURCE ...
# SOURCE is the RTL of xta_top or its netlists with the cell models.
set -uo pipefail
cd "$(dirname "$0")/.."
out=$1
shift
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for source in "$@"; do
    if [ ! -f "$source" ]; then
        echo "FAIL  $source does not exist"
        echo "FOURSTATE FAIL"
        exit 1
    fi
done

# FILE LIST
{
    echo $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    echo $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    echo $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
    echo $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
    echo $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
    ls tb/models/*.v
    printf '%s\n' "$@"
    echo scripts/fourstate.sv
} > "$out/files.f"

# RUN
tools/sim_run.sh "$out/files.f" fourstate > "$out/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|      [^ ])' "$out/sim.log"
verdict=$(grep -E '^FOURSTATE (PASS|FAIL)$' "$out/sim.log" | tail -1)

# ASSERTIONS
# An assertion in the RTL that has no reset condition fails at the first
# clock edge, while the design still holds X. Only failures after the reset
# release count, and any other error keeps the exit status.
release=$(sed -n 's/^reset released at \([0-9]*\) ps$/\1/p' "$out/sim.log")
errors=$(grep -c '^ERROR' "$out/sim.log")
asserts=$(grep -c '^ERROR: .*assertion failed' "$out/sim.log")
late=$(awk -v release="${release:-0}" '$1 == "Time:" && $2 + 0 >= release + 0' "$out/sim.log" | wc -l)
if [ "$status" -eq 1 ] && [ -n "$release" ] && [ "$errors" -eq "$asserts" ] && [ "$late" -eq 0 ]; then
    echo "      $asserts assertions failed before the reset release, from the X start"
    status=0
elif [ "$late" -ne 0 ]; then
    grep -B1 -m3 '^ *Time:' "$out/sim.log" | head -6
    echo "FAIL  $late assertion failures after the reset release"
fi

if [ "$status" -ne 0 ] || [ "$verdict" != "FOURSTATE PASS" ]; then
    if [ -z "$verdict" ]; then
        tail -15 "$out/sim.log"
        echo "FAIL  simulation ended without a verdict (exit $status), log in $out/sim.log"
    fi
    echo "FOURSTATE FAIL"
    exit 1
fi
echo "FOURSTATE PASS"
