#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

out=${CHECKS_OUT:-build/checks}
mkdir -p "$out/logs" "$out/settings"
lef_dir=$FLOW_HOME/platforms/ihp-sg13g2/lef
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef
lefs="$lef_dir/sg13g2_tech.lef $lef_dir/sg13g2_stdcell.lef"
for sram in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist; do
    lefs="$lefs $sram_dir/$sram.lef"
done

# A copy, because the flow may rewrite its DEF while the cases are made.
channel_def=${CHANNEL_DEF:-build/xta_channel/3_place.def}
cp "$channel_def" "$out/channel_source.def"
channel_settings="flow/channel/floorplan.tcl flow/channel/place.tcl"
top_settings="flow/top/top.mk $(echo flow/top/*.tcl)"

failures=0

generate() {
    local case=$1 source=$2 target=$3 extra=${4:-}
    if ! CASE=$case DEF=$source OUT=$target LEFS="$lefs $extra" \
        openroad -exit -no_init -no_splash -threads 1 tests/cases/checks/make_bad_input.tcl \
        > "$out/logs/make_$case.log" 2>&1; then
        echo "could not make $case, see $out/logs/make_$case.log"
        exit 1
    fi
}

level=channel

check() {
    local name=$1 def=$2 checks=$3 settings=$4 require=$5
    set +e
    if [ "$level" = channel ]; then
        make -s -f scripts/checks.mk check-floorplan-channel CHANNEL_CHECK_DEF="$def" \
            CHANNEL_CHECK_SETTINGS="$settings" CHANNEL_REQUIRE_SCAN="$require" CHECKS="$checks" \
            > "$out/logs/$name.log" 2>&1
    else
        make -s -f scripts/checks.mk check-floorplan-top TOP_CHECK_DEF="$def" CHANNEL_CHECK_LEF="$channel_lef" \
            TOP_CHECK_SETTINGS="$settings" TOP_REQUIRE_SCAN="$require" CHECKS="$checks" \
            > "$out/logs/$name.log" 2>&1
    fi
    status=$?
    set -e
}

# A case counts when its check passes on the source and fails on the copy.
expect_failure() {
    local case=$1 checks=$2 source=$3 def=$4 settings=${5:-} require=${6:-0}
    local source_settings=$channel_settings
    if [ "$level" = top ]; then
        source_settings=$top_settings
    fi
    settings=${settings:-$source_settings}
    check "${case}_source" "$source" "$checks" "$source_settings" 0
    local before=$status
    check "$case" "$def" "$checks" "$settings" "$require"
    local after=$status
    local line
    line=$(grep -E "^FAIL  (${checks// /|}|inputs) " "$out/logs/$case.log" | head -1 || true)
    if [ "$before" -eq 0 ] && [ "$after" -ne 0 ] && [ -n "$line" ]; then
        printf '%-22s %-12s source PASS, case FAIL\n%24s%s\n' "$case" "$checks" "" "$line"
    else
        printf '%-22s %-12s NOT SHOWN (source exit %d, case exit %d), see %s\n' \
            "$case" "$checks" "$before" "$after" "$out/logs/$case.log"
        failures=$((failures + 1))
    fi
}

# PARTITION GEOMETRY
for case in pin_north bank_flipped twiddle_turned cell_in_halo sparse; do
    generate "$case" "$out/channel_source.def" "$out/channel_$case.def"
done
expect_failure pin_north pin_side "$out/channel_source.def" "$out/channel_pin_north.def"
expect_failure bank_flipped macros "$out/channel_source.def" "$out/channel_bank_flipped.def"
expect_failure twiddle_turned macros "$out/channel_source.def" "$out/channel_twiddle_turned.def"
expect_failure cell_in_halo halos "$out/channel_source.def" "$out/channel_cell_in_halo.def"
expect_failure sparse utilization "$out/channel_source.def" "$out/channel_sparse.def"

# ROUTING LAYERS
sed 's/set_routing_layers -signal Metal2-Metal5/set_routing_layers -signal Metal2-TopMetal1/' \
    flow/channel/place.tcl > "$out/settings/place.tcl"
if cmp -s flow/channel/place.tcl "$out/settings/place.tcl"; then
    echo "flow/channel/place.tcl no longer sets Metal2-Metal5, so the layer case needs a new edit"
    failures=$((failures + 1))
fi
expect_failure layer_above layers "$out/channel_source.def" "$out/channel_source.def" \
    "flow/channel/floorplan.tcl $out/settings/place.tcl"

# SCAN CHAINS
# The cases are stitched afresh, whether or not the flow has stitched its
# own DEF, and a copy with every scan input cut must fail once chains are
# required.
for case in scan_balanced scan_long scan_crossed scan_synchronizer scan_unstitched; do
    generate "$case" "$out/channel_source.def" "$out/channel_$case.def"
done
stitched=$out/channel_scan_balanced.def
expect_failure scan_long scan "$stitched" "$out/channel_scan_long.def"
expect_failure scan_crossed scan "$stitched" "$out/channel_scan_crossed.def"
expect_failure scan_synchronizer scan "$stitched" "$out/channel_scan_synchronizer.def"
expect_failure scan_required scan "$stitched" "$out/channel_scan_unstitched.def" "$channel_settings" 1

# SPARE CELLS
for case in spare_island_removed spare_cell_removed spare_input_cut; do
    generate "$case" "$out/channel_source.def" "$out/channel_$case.def"
    expect_failure "$case" spares "$out/channel_source.def" "$out/channel_$case.def"
done

# UNREADABLE INPUTS
head -c 2000000 "$out/channel_source.def" > "$out/channel_truncated.def"
expect_failure truncated utilization "$out/channel_source.def" "$out/channel_truncated.def"
expect_failure missing utilization "$out/channel_source.def" "$out/channel_missing.def"

# UNLOADED DRIVERS
# The flow's own check, on a copy with one more inverter whose output is left open.
generate unloaded_inverter "$out/channel_source.def" "$out/channel_unloaded_inverter.def"
unloaded() {
    LEFS="$lefs" DEF=$1 openroad -exit -no_init -no_splash -threads 1 tests/cases/checks/check_unloaded.tcl \
        > "$out/logs/$2.log" 2>&1
}
set +e
unloaded "$out/channel_source.def" unloaded_source
before=$?
unloaded "$out/channel_unloaded_inverter.def" unloaded_inverter
after=$?
set -e
line=$(grep -E "^FAIL  unloaded " "$out/logs/unloaded_inverter.log" | head -1 || true)
if [ "$before" -eq 0 ] && [ "$after" -ne 0 ] && [ -n "$line" ]; then
    printf '%-22s %-12s source PASS, case FAIL\n%24s%s\n' unloaded_inverter unloaded "" "$line"
else
    printf '%-22s %-12s NOT SHOWN (source exit %d, case exit %d), see %s\n' \
        unloaded_inverter unloaded "$before" "$after" "$out/logs/unloaded_inverter.log"
    failures=$((failures + 1))
fi

# TOP
# Until the top flow places its own, the top cases start from a sample top
# built around the partition's abstract.
level=top
if [ -n "${TOP_DEF:-}" ]; then
    cp "$TOP_DEF" "$out/top_source.def"
    channel_lef=${CHANNEL_LEF:-build/xta_channel/xta_channel.lef}
else
    channel_lef=$out/xta_channel.lef
    if ! LEFS="$lefs" DEF=$out/channel_source.def OUT_LEF=$channel_lef OUT_DEF=$out/top_source.def \
        openroad -exit -no_init -no_splash -threads 1 tests/cases/checks/make_top_sample.tcl \
        > "$out/logs/make_top_sample.log" 2>&1; then
        echo "could not make the sample top, see $out/logs/make_top_sample.log"
        exit 1
    fi
fi
for case in top_pair_misplaced top_middle_order top_partition_mirrored top_channel_wide top_cell_in_channel \
    top_sram_in_corridor top_sram_turned top_scan_synchronizer top_scan_clocks top_partition_scan; do
    generate "$case" "$out/top_source.def" "$out/$case.def" "$channel_lef"
done
top=$out/top_source.def
expect_failure top_pair_misplaced pin_order "$top" "$out/top_pair_misplaced.def"
expect_failure top_middle_order pin_order "$top" "$out/top_middle_order.def"
expect_failure top_partition_mirrored macros "$top" "$out/top_partition_mirrored.def"
expect_failure top_sram_in_corridor macros "$top" "$out/top_sram_in_corridor.def"
expect_failure top_sram_turned macros "$top" "$out/top_sram_turned.def"
expect_failure top_channel_wide channels "$top" "$out/top_channel_wide.def"
expect_failure top_cell_in_channel channels "$top" "$out/top_cell_in_channel.def"
expect_failure top_scan_synchronizer scan "$top" "$out/top_scan_synchronizer.def"
expect_failure top_scan_clocks scan "$top" "$out/top_scan_clocks.def"
expect_failure top_partition_scan scan "$top" "$out/top_partition_scan.def"
sed 's/MAX_ROUTING_LAYER=TopMetal1/MAX_ROUTING_LAYER=TopMetal2/' flow/top/top.mk > "$out/settings/top.mk"
expect_failure top_layer_above layers "$top" "$top" "$out/settings/top.mk"

# TOPMETAL2 SPACING
"$PYTHON_EXE" tests/cases/checks/draw_tm2_cases.py "$out"
set +e
"$PYTHON_EXE" scripts/check_tm2_spacing.py --expect-shapes "$out/tm2_good.gds" > "$out/logs/tm2_good.log" 2>&1
before=$?
"$PYTHON_EXE" scripts/check_tm2_spacing.py --expect-shapes "$out/tm2_bad.gds" > "$out/logs/tm2_bad.log" 2>&1
after=$?
set -e
line=$(grep -E "^FAIL  tm2_spacing " "$out/logs/tm2_bad.log" | head -1 || true)
if [ "$before" -eq 0 ] && [ "$after" -ne 0 ] && [ -n "$line" ]; then
    printf '%-22s %-12s source PASS, case FAIL\n%24s%s\n' tm2_close tm2_spacing "" "$line"
else
    printf '%-22s %-12s NOT SHOWN (good exit %d, bad exit %d), see %s\n' tm2_close tm2_spacing "$before" "$after" "$out/logs/tm2_bad.log"
    failures=$((failures + 1))
fi

# KIT DRC AT THE TOP
"$PYTHON_EXE" tests/cases/checks/make_drc_case.py "$out"
drc_case() {
    make -s -f scripts/checks.mk drc-top DRC_GDS="$out/$1.gds" DRC_TOPCELL=drc_case \
        DRC_OUT="$out/$1" DRC_JOBS=2 > "$out/logs/$1.log" 2>&1
}
set +e
drc_case drc_good
before=$?
drc_case drc_bad
after=$?
set -e
line=$(grep -E "^marker M1.b " "$out/logs/drc_bad.log" | head -1 || true)
if [ "$before" -eq 0 ] && [ "$after" -ne 0 ] && [ -n "$line" ]; then
    printf '%-22s %-12s source PASS, case FAIL\n%24s%s\n' drc_metal1_close drc "" "$line"
else
    printf '%-22s %-12s NOT SHOWN (good exit %d, bad exit %d), see %s\n' drc_metal1_close drc "$before" "$after" "$out/logs/drc_bad.log"
    failures=$((failures + 1))
fi

# METAL DENSITY
"$PYTHON_EXE" tests/cases/checks/make_density_case.py "$out"
density_case() {
    make -s -f scripts/checks.mk density-top DENSITY_TOP_GDS="$out/$1.gds" DENSITY_TOP_CELL=density_case \
        DENSITY_TOP_OUT="$out/$1" DENSITY_THREADS=1 > "$out/logs/$1.log" 2>&1
}
set +e
density_case density_good
before=$?
density_case density_bad
after=$?
set -e
line=$(grep -E "^M3.k .*FAIL" "$out/logs/density_bad.log" | head -1 || true)
if [ "$before" -eq 0 ] && [ "$after" -ne 0 ] && [ -n "$line" ]; then
    printf '%-22s %-12s source PASS, case FAIL\n%24s%s\n' density_metal3_dense density "" "$line"
else
    printf '%-22s %-12s NOT SHOWN (good exit %d, bad exit %d), see %s\n' density_metal3_dense density "$before" "$after" "$out/logs/density_bad.log"
    failures=$((failures + 1))
fi

# STRICTER ANTENNA DECK
"$PYTHON_EXE" tests/cases/checks/make_antenna_case.py "$out"
antenna_case() {
    make -s -f scripts/checks.mk antenna-strict-top ANTENNA_GDS="$out/$1.gds" ANTENNA_TOPCELL=antenna_case \
        ANTENNA_OUT="$out/$1" > "$out/logs/$1.log" 2>&1
}
set +e
antenna_case antenna_good
good=$?
antenna_case antenna_stand
stand=$?
set -e
for case in antenna_bare antenna_bad; do
    set +e
    antenna_case "$case"
    after=$?
    set -e
    line=$(grep -E "^fail  Ant.b_" "$out/logs/$case.log" | head -1 || true)
    if [ "$good" -eq 0 ] && [ "$stand" -eq 0 ] && [ "$after" -ne 0 ] && [ -n "$line" ]; then
        printf '%-22s %-12s source PASS, case FAIL\n%24s%s\n' "$case" antenna "" "$line"
    else
        printf '%-22s %-12s NOT SHOWN (good exit %d, stand exit %d, case exit %d), see %s\n' \
            "$case" antenna "$good" "$stand" "$after" "$out/logs/$case.log"
        failures=$((failures + 1))
    fi
done

# RESET TO FIRE STROBE
"$PYTHON_EXE" tests/cases/checks/make_reset_fire_case.py build/xta_top/6_final.v "$out/reset_fire_tied.v" \
    > "$out/logs/make_reset_fire_tied.log"
reset_fire_case() {
    make -s -f scripts/checks.mk reset-to-fire-slow RESET_FIRE_NETLIST="$2" RESET_FIRE_OUT="$out/$1" \
        > "$out/logs/$1.log" 2>&1
}
set +e
reset_fire_case reset_fire_source build/xta_top/6_final.v
before=$?
reset_fire_case reset_fire_tied "$out/reset_fire_tied.v"
after=$?
set -e
line=$(grep -E "^FAIL: reset_to_fire " "$out/logs/reset_fire_tied.log" | head -1 || true)
if [ "$before" -eq 0 ] && [ "$after" -ne 0 ] && [ -n "$line" ]; then
    printf '%-22s %-12s source PASS, case FAIL\n%24s%s\n' reset_fire_tied reset_to_fire "" "$line"
else
    printf '%-22s %-12s NOT SHOWN (source exit %d, case exit %d), see %s\n' reset_fire_tied reset_to_fire "$before" "$after" "$out/logs/reset_fire_tied.log"
    failures=$((failures + 1))
fi

# The same netlist against a bound on cmd_ready that no path can meet
set +e
make -s -f scripts/checks.mk reset-to-fire-slow RESET_FIRE_READY_LIMIT=0.001 RESET_FIRE_OUT="$out/reset_fire_ready_bound" \
    > "$out/logs/reset_fire_ready_bound.log" 2>&1
after=$?
set -e
line=$(grep -E "^FAIL: reset_to_fire .*cmd_ready latest" "$out/logs/reset_fire_ready_bound.log" | head -1 || true)
if [ "$before" -eq 0 ] && [ "$after" -ne 0 ] && [ -n "$line" ]; then
    printf '%-22s %-12s source PASS, case FAIL\n%24s%s\n' reset_fire_ready_bound reset_to_fire "" "$line"
else
    printf '%-22s %-12s NOT SHOWN (source exit %d, case exit %d), see %s\n' reset_fire_ready_bound reset_to_fire "$before" "$after" "$out/logs/reset_fire_ready_bound.log"
    failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
    echo "$failures cases did not show their check failing"
    exit 1
fi
echo "every case failed its check"
