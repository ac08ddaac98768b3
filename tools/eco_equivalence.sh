#!/bin/bash
set -euo pipefail

# ARGUMENTS
# eco_equivalence.sh GOLDEN.v CANDIDATE.v TOP WORK "CLOCKS" LIB...
golden=$(realpath "$1")
candidate=$(realpath "$2")
top=$3
work=$(realpath -m "$4")
clocks=$5
shift 5
libs=()
for lib in "$@"; do
    libs+=("$(realpath "$lib")")
done
threads=${THREADS:-4}

# INPUTS
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so the netlists are copied one level below the real folder.
rm -rf "$work"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

# JOB
# Both netlists carry the same registers, scan chains and macros, so every
# register is paired by name and no input is held: scan mode is compared too.
cat > "$work/job.yaml" <<YAML
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]
registers: paired
mode: strict
clock: [$(printf "'%s', " $clocks | sed 's/, $//')]
ignored_cells: ['sg13g2_antennanp']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'equivalence.log'
YAML

cd "$work"
eqcheck --config job.yaml
