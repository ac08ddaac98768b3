#!/bin/bash
set -euo pipefail

# PATHS
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one level down.
# RTL_DIR and HINTS take a patched copy of the RTL and its synthesis.
build=$(realpath build/xta_top)
work=$(realpath -m "${EQUIVALENCE_DIR:-$build/equivalence}")
netlist=$(realpath "${NETLIST:-$build/6_final.v}")
threads=${THREADS:-4}
platform=$FLOW_HOME/platforms/ihp-sg13g2
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib")
rtl=$(ls ${RTL_DIR:-rtl}/*.sv | sort)
hints=$(realpath "${HINTS:-$build/1_synth.hints}")
rm -rf "$work"
mkdir -p "$work/in"

# REFERENCE
# Each partition is proved at its own level, so xta_channel stays a box here
# and is compared at its pins. The top ties scan_out low in RTL while the
# netlist carries the chains on it, so it leaves both designs.
gatesyn ref --threads "$threads" --top xta_top --names slang $(printf -- '--lib %s ' "${libs[@]}") \
    --blackbox xta_channel --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl

# CANDIDATE
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header, rest = text.split(";", 1)
header = re.sub(r",\s*scan_out\b", "", header)
rest, count = re.subn(r"\boutput\s+\[19:0\]\s+scan_out\s*;", "wire [19:0] scan_out;", rest, count=1)
if count != 1:
    sys.exit("scan_out[19:0] is not an output of the netlist")
open(sys.argv[2], "w").write(header + ";" + rest)
PY
cp -r "$hints" "$work/in/hints"

# JOB
# The gates of synthesis over cleared registers are held open by the inverted
# clear, as the gates of the RTL are, so a clear released on a clock edge would
# let those registers load at that edge. Every clear is released by a stage on
# its own clock and its recovery is timed, so the job takes a release at an
# edge as settled (race: hold).
# Two unrelated clocks need the control rule off, so glitches and crossings
# between core_clk and fab_clk are left to the crossing check of sign-off.
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'xta_top'
verilog_design2_top: 'xta_top'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'fab_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/hints']
ignored_cells: ['sg13g2_antennanp']
race: hold
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'equivalence.log'
YAML

cd "$work"
eqcheck --config job.yaml
