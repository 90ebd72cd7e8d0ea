#!/bin/bash
# ============================================================================
# signoff_all.sh : the whole sign-off of every level and the own checks
# ============================================================================

# The partitions' runs go first, one after the other, and the top's after
# them, since its power reads their reports. The project's own checks run beside the top's
# run. Every run and check goes to its end; the script fails if any fails,
# and a run whose log lacks a verdict line counts as failed.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-6}
out=build/signoff
mkdir -p $out
status=0

# One level's run with its figures recorded; the last line is the verdict
run_level() {
    local level=$1
    signoff run signoff/$level.toml --record -j $threads --out $out/$level > $out/$level.log 2>&1
    local rc=$?
    local verdict
    verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $out/$level.log | tail -n 1)
    echo "signoff $level: ${verdict:-no verdict} (exit $rc)"
    [[ $rc == 0 && -n $verdict ]]
}

# The own checks, one after the other, each whatever the others gave
own_checks() {
    local failed=0
    for check in "$@"; do
        if make --no-print-directory $check THREADS=$threads > $out/own-$check.log 2>&1; then
            echo "own check $check: pass"
        else
            echo "own check $check: FAIL (build/signoff/own-$check.log)"
            tail -n 5 $out/own-$check.log
            failed=1
        fi
    done
    return $failed
}

# SIGNOFF_LEVELS names the levels whose runs are made (all three unless
# set), so that a level whose build has not changed since its last
# recorded run need not be run again. One run at a time writes
# runs/signoff.csv.
levels=${SIGNOFF_LEVELS:-vcp_lane vcp_packetizer vcp_top}
for level in $levels; do
    case $level in
        vcp_lane|vcp_packetizer|vcp_top) ;;
        *) echo "signoff: unknown level $level"; exit 2 ;;
    esac
done
for level in vcp_lane vcp_packetizer; do
    if [[ " $levels " == *" $level "* ]]; then
        run_level $level || status=1
    fi
done

if [[ " $levels " == *" vcp_top "* ]]; then
    run_level vcp_top > $out/top.verdict &
    top=$!
fi
own_checks "$@" || status=1
if [[ -n ${top:-} ]]; then
    wait $top || status=1
    cat $out/top.verdict
fi

exit $status
