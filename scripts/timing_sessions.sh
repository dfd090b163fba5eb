#!/bin/bash
set -uo pipefail
script=$1
out=$2
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status

# ONE SESSION FOR EACH CORNER AND MODE
for corner in $CHECK_CORNERS; do
    for mode in $CHECK_MODES; do
        echo "$corner $mode"
    done
done | xargs -P "${CHECK_JOBS:-4}" -L 1 bash -c '
    CHECK_CORNER=$0 CHECK_MODE=$1 openroad -exit -no_init -threads 1 '"$script"' > '"$out"'/$0.$1.log 2>&1
    echo $? > '"$out"'/$0.$1.status'

# SUMMARY
status=0
for corner in $CHECK_CORNERS; do
    for mode in $CHECK_MODES; do
        log=$out/$corner.$mode.log
        grep -h "^[A-Z_]\+ .*\(ps\|%\)\|^ANNOTATION\|^  \|^FAIL\|^PASS" "$log"
        if [[ $(cat "$out/$corner.$mode.status" 2>/dev/null) != 0 ]]; then
            status=1
            grep -q "^FAIL" "$log" || echo "FAIL $corner $mode: $(grep -m1 "^Error\|ERROR" "$log" || echo "no result, see $log")"
        elif ! grep -q "^PASS" "$log"; then
            status=1
            echo "FAIL $corner $mode: no verdict in $log"
        fi
    done
done
exit $status
