#!/bin/bash
# ============================================================================
# signoff_level.sh : one level's whole sign-off run, recorded
# ============================================================================

# Runs `signoff run` on the level's ECO configuration (the RTL with the
# patches of eco/) with --record, so that its figures go to
# runs/signoff.csv, and writes the verdict line and the
# exit status to build/signoff/LEVEL.verdict (SIGNOFF_OUT moves the
# folder). It exits 0 whatever the verdict, so that make goes on to the
# other levels; scripts/signoff_all.sh reads the verdict files and fails
# if any run failed or left no verdict.
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:?level}
case $level in
    vcp_lane|vcp_packetizer|vcp_top) ;;
    *) echo "signoff: unknown level $level"; exit 2 ;;
esac
threads=${THREADS:-6}
out=${SIGNOFF_OUT:-build/signoff}
mkdir -p $out
rm -f $out/$level.verdict

signoff run signoff/${level}_eco.toml --record -j $threads --out $out/$level > $out/$level.log 2>&1
rc=$?
verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $out/$level.log | tail -n 1)
printf '%s\n%s\n' "${verdict:-no verdict}" "$rc" > $out/$level.verdict
echo "signoff $level: ${verdict:-no verdict} (exit $rc)"
exit 0
