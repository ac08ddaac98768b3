#!/usr/bin/env bash
# tests/cases/checks/make_power_cases.sh WORKLOAD_LOG OUT
set -euo pipefail
log=$1
out=$2

# SINGLE-PAIR WINDOW MISSING
grep -v '^FIGURE single_end_ns ' "$log" > "$out/power_window_missing.log"

# IDLE WINDOW OVER BUSY LOGIC
# The idle window is moved ahead of the real one, to the table loads, and the
# full-load window takes the idle one. The idle ratio is then far over its
# target whether or not the run reached its transforms.
idle_start=$(sed -n 's/^FIGURE idle_start_ns \([0-9]*\)$/\1/p' "$log")
idle_end=$(sed -n 's/^FIGURE idle_end_ns \([0-9]*\)$/\1/p' "$log")
if [ -z "$idle_start" ] || [ -z "$idle_end" ]; then
    echo "$log has no idle window"
    exit 1
fi
busy_start=2000
busy_end=$((idle_start - 2000))
grep -v '^FIGURE \(idle\|single\|full_load\)_\(start\|end\)_ns ' "$log" > "$out/power_idle_busy.log"
cat >> "$out/power_idle_busy.log" <<FIGURES
FIGURE idle_start_ns $busy_start
FIGURE idle_end_ns $busy_end
FIGURE single_start_ns $busy_start
FIGURE single_end_ns $busy_end
FIGURE full_load_start_ns $idle_start
FIGURE full_load_end_ns $idle_end
FIGURES
echo "power_window_missing.log, power_idle_busy.log: idle $busy_start to $busy_end ns, full load $idle_start to $idle_end ns"
