#!/bin/bash
set -euo pipefail
list=$1
tops=()
for top in $2; do
    tops+=(--top "$top")
done
shift 2

# SIMULATION_RANDOM_START=MODULE:SEED starts that module in two states from random values, in place of X.
start=()
if [[ -n ${SIMULATION_RANDOM_START:-} ]]; then
    start=(--two-state=random:${SIMULATION_RANDOM_START#*:} --two-state-module "${SIMULATION_RANDOM_START%%:*}")
fi

# zero-delay runs
exec poppy sim -f "$list" "${tops[@]}" "${start[@]}" -nospecify --threads "${SIMULATION_THREADS:-4}" "$@"
