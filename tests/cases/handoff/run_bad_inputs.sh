#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

# Faulty copies of the hand-off folder are made afresh from build/handoff,
# each with one view broken, and linked, not copied, where a view is kept.
good=build/handoff
out=build/handoff_work/cases
rm -rf "$out"
mkdir -p "$out/logs"
work=build/handoff_work
top_logs=$work/xta_top
failures=0

if [ ! -s "$good/xta_top/xta_top.v" ]; then
    echo "no hand-off in $good: run make handoff first"
    exit 1
fi

copy() {
    local case=$1
    mkdir -p "$out/$case"
    cp -al "$good/xta_channel" "$good/xta_top" "$out/$case/"
    mkdir -p "$out/$case/logs"
    cp "$top_logs"/6_view_*.log "$out/$case/logs/"
    for level in xta_channel xta_top; do
        mkdir -p "$out/$case/shift_logs/$level"
        cp "$work/$level"/6_shift_view_*.log "$out/$case/shift_logs/$level/"
    done
}

# A view is replaced, never written through its link.
replace() {
    rm -f "$1"
    cat > "$1"
}

run_check() {
    local name=$1 folder=$2 check=$3
    set +e
    make -s --no-print-directory handoff-check-"$check" HANDOFF="$folder" HANDOFF_TOP_VIEW_LOGS="${logs:-$top_logs}" \
        HANDOFF_SHIFT_VIEW_LOGS="${shift_logs:-$work}" HANDOFF_LOGS="$out/logs/$name" > "$out/logs/$name.log" 2>&1
    status=$?
    set -e
}

# A case counts when its check passes on the hand-off and fails on the copy,
# with the failure that the case was made for.
expect_failure() {
    local case=$1 check=$2 pattern=$3
    logs=
    shift_logs=
    run_check "${case}_good" "$good" "$check"
    local before=$status
    logs=$out/$case/logs
    shift_logs=$out/$case/shift_logs
    run_check "$case" "$out/$case" "$check"
    local after=$status
    local line
    line=$(grep -E "^FAIL  .*$pattern" "$out/logs/$case.log" | head -1 || true)
    local error
    error=$(grep -E "^\[ERROR" "$out/logs/$case.log" | head -1 || true)
    if [ "$before" -eq 0 ] && [ "$after" -ne 0 ] && [ -n "$line" ]; then
        printf '%-22s %-36s good PASS, case FAIL\n%24s%s\n' "$case" "$check" "" "${line:0:160}"
        if [ -n "$error" ]; then printf '%24s%s\n' "" "${error:0:160}"; fi
    else
        printf '%-22s %-36s NOT SHOWN (good exit %d, case exit %d), see %s\n' \
            "$case" "$check" "$before" "$after" "$out/logs/$case.log"
        failures=$((failures + 1))
    fi
}

# MISSING AND EMPTY VIEWS
copy empty_lef
replace "$out/empty_lef/xta_channel/xta_channel.lef" < tests/cases/handoff/empty.lef
expect_failure empty_lef files "xta_channel.lef is missing or empty"
expect_failure empty_lef read.netlist.xta_top.slow.func "xta_channel.lef is missing or empty"

copy missing_spef
rm "$out/missing_spef/xta_top/xta_top_typ_1p20V_25C.spef"
expect_failure missing_spef files "xta_top_typ_1p20V_25C.spef is missing"

# UNREADABLE VIEWS
copy truncated_lib
head -c 200000 "$good/xta_channel/xta_channel_slow_1p08V_125C.lib" | replace "$out/truncated_lib/xta_channel/xta_channel_slow_1p08V_125C.lib"
expect_failure truncated_lib read.netlist.xta_top.slow.func "read  xta_top netlist slow func"

copy truncated_spef
head -c 20000000 "$good/xta_channel/xta_channel_fast_1p32V_m40C.spef" | replace "$out/truncated_spef/xta_channel/xta_channel_fast_1p32V_m40C.spef"
expect_failure truncated_spef read.netlist.xta_channel.fast.func "read  xta_channel netlist fast func"

copy truncated_gds
head -c 30000000 "$good/xta_top/xta_top.gds" | replace "$out/truncated_gds/xta_top/xta_top.gds"
expect_failure truncated_gds gds "cannot read .*xta_top.gds"

# VIEWS THAT DISAGREE
copy lef_pin_renamed
sed 's/^\(\s*PIN\|\s*END\) scan_out\[3\]/\1 scan_out_3/' "$good/xta_channel/xta_channel.lef" \
    | replace "$out/lef_pin_renamed/xta_channel/xta_channel.lef"
expect_failure lef_pin_renamed read.abstract.xta_channel.slow.func "ports in the netlist but not the LEF"

copy gds_partition_renamed
"$PYTHON_EXE" - "$good/xta_top/xta_top.gds" "$out/gds_partition_renamed/xta_top/xta_top.gds" <<'EOF'
import os
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.read(sys.argv[1])
layout.cell("xta_channel").name = "xta_channel$1"
os.remove(sys.argv[2])
layout.write(sys.argv[2])
EOF
expect_failure gds_partition_renamed gds "holds no cell xta_channel"

# NETLIST WITH FILL OR WITHOUT ANTENNA CELLS
copy netlist_fill
sed 's/^endmodule/ sg13g2_fill_1 filler_extra ();\nendmodule/' "$good/xta_top/xta_top.v" \
    | replace "$out/netlist_fill/xta_top/xta_top.v"
expect_failure netlist_fill netlist "holds 1 fill cells sg13g2_fill_1"

copy netlist_antenna
grep -v '^ *sg13g2_antennanp ' "$good/xta_channel/xta_channel.v" | replace "$out/netlist_antenna/xta_channel/xta_channel.v"
expect_failure netlist_antenna netlist "sg13g2_antennanp: 119 placed"

# VIEWS WRITTEN WRONGLY
# The session log of the top's slow view is edited as if the view had been
# written from the project's SDC, or with the fast libraries loaded as well.
copy view_driving_cell
sed 's|^read \(\S*\)\.views\.sdc |read constraints/xta_top.func.sdc |' "$top_logs/6_view_slow.log" \
    | replace "$out/view_driving_cell/logs/6_view_slow.log"
expect_failure view_driving_cell views "written from an SDC with set_driving_cell"

copy view_two_corners
sed 's|^\(read \S*\)slow_1p08V_125C\(\.lib .*\)$|&\n\1fast_1p32V_m40C\2|' "$top_logs/6_view_slow.log" \
    | replace "$out/view_two_corners/logs/6_view_slow.log"
expect_failure view_two_corners views "also read .*fast_1p32V_m40C.lib, not of slow"

# CONSTRAINTS THAT DO NOT STAND ALONE
# The project's own SDC sources the sign-off helper. A copy can also load
# the helper without a source line.
copy sdc_project
replace "$out/sdc_project/xta_channel/xta_channel.func.sdc" < constraints/xta_channel.func.sdc
expect_failure sdc_project sdc.xta_channel.slow.func "line [0-9]+ sources a file: source /opt/signoff/sdc.tcl"

copy sdc_helper_eval
{ echo 'eval [read [open /opt/signoff/sdc.tcl]]'; cat "$good/xta_top/xta_top.shift.sdc"; } \
    | replace "$out/sdc_helper_eval/xta_top/xta_top.shift.sdc"
expect_failure sdc_helper_eval sdc.xta_top.fast.shift "line 1 names /opt/signoff"

# CONSTRAINTS THAT DO NOT LOAD
copy sdc_truncated
head -c 3000 "$good/xta_top/xta_top.func.sdc" | replace "$out/sdc_truncated/xta_top/xta_top.func.sdc"
expect_failure sdc_truncated sdc.xta_top.slow.func "not loaded: .*incomplete command"

copy sdc_pin_renamed
sed 's|-reference_pin \[get_pins {[^}]*}\]|-reference_pin [get_pins {u_renamed/CLK}]|' "$good/xta_channel/xta_channel.shift.sdc" \
    | replace "$out/sdc_pin_renamed/xta_channel/xta_channel.shift.sdc"
expect_failure sdc_pin_renamed sdc.xta_channel.typ.shift "(messages reading|not loaded).*u_renamed/CLK"

# CONSTRAINTS THAT LOAD BUT DIFFER
copy sdc_budget_changed
sed 's/-max 3.5 /-max 3.0 /' "$good/xta_top/xta_top.func.sdc" | replace "$out/sdc_budget_changed/xta_top/xta_top.func.sdc"
expect_failure sdc_budget_changed sdc.xta_top.slow.func "constraints differ from the project's"

copy sdc_ideal_clock
grep -v '^set_propagated_clock' "$good/xta_channel/xta_channel.func.sdc" | replace "$out/sdc_ideal_clock/xta_channel/xta_channel.func.sdc"
expect_failure sdc_ideal_clock sdc.xta_channel.fast.func "leaves core_clk ideal"

# The partition's slow shift model under the name of its functional view
# leaves the top's constraints as they are and moves the slack.
copy view_of_shift_mode
sed 's/xta_channel_shift_slow_1p08V_125C/xta_channel_slow_1p08V_125C/' "$good/xta_channel/xta_channel_shift_slow_1p08V_125C.lib" \
    | replace "$out/view_of_shift_mode/xta_channel/xta_channel_slow_1p08V_125C.lib"
expect_failure view_of_shift_mode sdc.xta_top.slow.func "endpoints have a slack other than with the project's SDC"

# SHIFT MODELS
copy shift_model_missing
rm "$out/shift_model_missing/xta_channel/xta_channel_shift_slow_1p08V_125C.lib"
expect_failure shift_model_missing files "xta_channel_shift_slow_1p08V_125C.lib is missing"
expect_failure shift_model_missing read.netlist.xta_top.slow.shift "xta_channel_shift_slow_1p08V_125C.lib is missing"

copy shift_model_functional
replace "$out/shift_model_functional/xta_channel/xta_channel_shift_typ_1p20V_25C.lib" < "$good/xta_channel/xta_channel_typ_1p20V_25C.lib"
expect_failure shift_model_functional read.abstract.xta_channel.typ.shift "not by xta_channel_shift_typ_1p20V_25C"
expect_failure shift_model_functional views "library xta_channel_typ_1p20V_25C, not of mode shift"

copy shift_model_truncated
head -c 300000 "$good/xta_top/xta_top_shift_fast_1p32V_m40C.lib" | replace "$out/shift_model_truncated/xta_top/xta_top_shift_fast_1p32V_m40C.lib"
expect_failure shift_model_truncated read.abstract.xta_top.fast.shift "read  xta_top abstract fast shift"

# The log of the partition's slow shift model is edited as if the model had
# been written from the functional constraints.
copy shift_view_func_sdc
sed 's|^read \S*xta_channel_shift_slow_1p08V_125C\.views\.sdc |read build/xta_channel/views/xta_channel.views.sdc |' \
    "$work/xta_channel/6_shift_view_slow.log" | replace "$out/shift_view_func_sdc/shift_logs/xta_channel/6_shift_view_slow.log"
expect_failure shift_view_func_sdc views "holds scan_en at '0', not at 1"

if [ "$failures" -ne 0 ]; then
    echo "$failures cases did not show their check failing"
    exit 1
fi
echo "every case failed its check"
