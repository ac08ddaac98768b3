#!/bin/sh
# tools/sim_run.sh FILELIST TOP [+PLUSARG ...]
# Four-state run with paths and timing checks off. With ACTIVITY set, the
# toggle counts between ACTIVITY_FROM_PS and ACTIVITY_UNTIL_PS are written to
# that file as SAIF and the run ends at ACTIVITY_UNTIL_PS. With RANDOM_START
# set to a module, that module runs in two states from a start drawn by the seed.
set -eu
list=$1
top=$2
shift 2
threads=${SIM_THREADS:-2}

if [ -n "${RANDOM_START:-}" ]; then
    set -- --two-state=random:"${SIM_SEED:-7}" --two-state-module "$RANDOM_START" "$@"
fi

if [ -n "${ACTIVITY:-}" ]; then
    exec poppy sim -f "$list" --top "$top" --seed "${SIM_SEED:-7}" --threads "$threads" \
        --build-threads "$threads" --timescale 1ns/1ps -nospecify --activity "$ACTIVITY" \
        --activity-from "$ACTIVITY_FROM_PS" -timeout "$ACTIVITY_UNTIL_PS" "$@"
fi
exec poppy sim -f "$list" --top "$top" --seed "${SIM_SEED:-7}" --threads "$threads" \
    --build-threads "$threads" --timescale 1ns/1ps -nospecify "$@"
