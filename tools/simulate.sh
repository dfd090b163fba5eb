#!/bin/bash
set -euo pipefail
list=$1
top=$2
shift 2

# zero-delay runs, four states from X
exec poppy sim -f "$list" --top "$top" -nospecify --threads "${SIMULATION_THREADS:-4}" "$@"
