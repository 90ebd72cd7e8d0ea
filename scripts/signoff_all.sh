#!/bin/bash
# ============================================================================
# signoff_all.sh : the whole sign-off of every level and the own checks
# ============================================================================

# The partitions' runs are made first, one after the other, by make (each
# as soon as its own views are built), and the top's run here after them,
# since its power reads their reports. The project's own checks run beside
# the top's run. Every run and check goes to its end; the script fails if
# any fails, and a run whose log lacks a verdict line counts as failed.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-6}
out=${SIGNOFF_OUT:-build/signoff}
mkdir -p $out
status=0

# A level's verdict as scripts/signoff_level.sh left it: passes only for
# SIGNOFF PASS with exit 0. OPEN is reported as not signed off and fails,
# as does a missing file.
level_verdict() {
    local level=$1
    local file=$out/$level.verdict
    if [[ ! -f $file ]]; then
        echo "signoff $level: no verdict file ($file)"
        return 1
    fi
    local verdict rc
    verdict=$(sed -n 1p $file)
    rc=$(sed -n 2p $file)
    if [[ $rc == 0 && $verdict == "SIGNOFF PASS"* ]]; then
        echo "signoff $level: $verdict (exit $rc)"
        return 0
    fi
    echo "signoff $level: $verdict (exit $rc), not signed off"
    return 1
}

# The own checks, one after the other, each whatever the others gave
own_checks() {
    local failed=0
    for check in "$@"; do
        if make --no-print-directory $check THREADS=$threads > $out/own-$check.log 2>&1; then
            echo "own check $check: pass"
        else
            echo "own check $check: FAIL ($out/own-$check.log)"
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
# The partitions' runs were made by make before this script, each once its
# own views were built (targets signoff-vcp_lane, signoff-vcp_packetizer)
for level in vcp_lane vcp_packetizer; do
    if [[ " $levels " == *" $level "* ]]; then
        level_verdict $level || status=1
    fi
done

if [[ " $levels " == *" vcp_top "* ]]; then
    bash scripts/signoff_level.sh vcp_top > /dev/null &
    top=$!
fi
own_checks "$@" || status=1
if [[ -n ${top:-} ]]; then
    wait $top
    level_verdict vcp_top || status=1
fi

exit $status
