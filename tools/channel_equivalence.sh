#!/bin/bash
set -euo pipefail

# PATHS
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one level down.
build=$(realpath build/xta_channel)
work=$build/equivalence
platform=$FLOW_HOME/platforms/ihp-sg13g2
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
      "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib")
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/xta_channel.json"))["files"]))')
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
# The scan outputs carry the chains, which the RTL ties low, so they leave
# both designs and scan_en is held low.
gatesyn ref --threads 4 --top xta_channel $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl

# CANDIDATE
python3 - "${NETLIST:-$build/6_final.v}" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header, rest = text.split(";", 1)
header = re.sub(r",\s*scan_out\b", "", header)
rest = re.sub(r"\boutput\s+\[3:0\]\s+scan_out\s*;", "wire [3:0] scan_out;", rest, count=1)
open(sys.argv[2], "w").write(header + ";" + rest)
PY
cp -r "$build/1_synth.hints" "$work/in/hints"

# JOB
# The gates of synthesis over cleared registers are held open by the inverted
# clear, as the gates of the RTL are, so a clear released on a clock edge would
# let those registers load at that edge. Every clear is released by a stage on
# its own clock and its recovery is timed, so the job takes a release at an
# edge as settled (race: hold).
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'xta_channel'
verilog_design2_top: 'xta_channel'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/hints']
ignored_cells: ['sg13g2_antennanp']
race: hold
threads: 4
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'equivalence.log'
YAML

cd "$work"
eqcheck --config job.yaml
