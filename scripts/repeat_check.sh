#!/bin/bash
# ============================================================================
# repeat_check.sh : one stage run twice on its saved input
# ============================================================================

# Each run gets a folder of its own with links to the checkout, a copy of
# the stage's input and of the stage before's stamp, and runs the stage by
# make, so the command is the Makefile's. The databases are compared by
# hash, and where they differ by their digests (scripts/db_digest.tcl),
# content first and then the order in which the database holds objects.
set -uo pipefail
cd "$(dirname "$0")/.."
checkout=$PWD

level=${1:?name a level: vcp_lane, vcp_packetizer or vcp_top}
stage=${2:?name a stage: floorplan, pdn, global_place, place, scan, cts, route, eco, final or abstract}
root=${REPEAT_DIR:-build/repeat/$level-$stage}
after=${REPEAT_AFTER:-}
openroad="openroad -no_init -no_splash -exit"

fail() {
    echo "repeat-check: $level $stage: FAIL, $*"
    exit 1
}

# ============================================================================
# Stage input and output
# ============================================================================

stages=(synth floorplan pdn global_place place scan cts route eco final abstract)
outputs=(1_synth.v 2_floorplan.odb 3_pdn.odb 4_global_place.odb 5_place.odb 6_scan.odb
         7_cts.odb 8_route.odb 8_eco.odb 9_final.odb views)
index=-1
for k in "${!stages[@]}"; do
    if [[ ${stages[$k]} == "$stage" ]]; then
        index=$k
    fi
done
if (( index < 1 )); then
    fail "no stage '$stage' with a stage before it"
fi
before=${stages[$((index - 1))]}
input=${outputs[$((index - 1))]}
output=${outputs[$index]}

inputs=($input)
if [[ $stage == abstract ]]; then
    inputs+=(9_final.spef)
fi
for file in "${inputs[@]}" stamps/$before.hash; do
    if [[ ! -f build/$level/$file ]]; then
        fail "build/$level/$file is missing: build $level-$before first"
    fi
done

# ============================================================================
# Runs
# ============================================================================

# The outer make's flags and variables stay out of the inner one
unset MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES

rm -rf "$root"
for run in 1 2; do
    folder=$root/run$run
    mkdir -p $folder/build/$level/stamps
    for entry in *; do
        if [[ $entry != build ]]; then
            ln -s "$checkout/$entry" $folder/$entry
        fi
    done
    for other in vcp_lane vcp_packetizer vcp_top; do
        if [[ $other != "$level" && -d build/$other ]]; then
            ln -s "$checkout/build/$other" $folder/build/$other
        fi
    done
    for file in "${inputs[@]}"; do
        cp build/$level/$file $folder/build/$level/
    done
    cp build/$level/stamps/$before.hash $folder/build/$level/stamps/

    # The input and the partitions' views count as made, so make runs the
    # one stage and never reaches back into the checkout's build
    old=(-o build/$level/$input)
    for other in vcp_lane vcp_packetizer; do
        if [[ $other != "$level" ]]; then
            old+=(-o build/$other/views/done)
        fi
    done
    start=$SECONDS
    if ! make -C $folder "${old[@]}" $level-$stage > $folder/make.log 2>&1; then
        tail -n 20 $folder/make.log
        fail "run $run stopped (log $folder/make.log)"
    fi
    if [[ $run == 2 && -n $after ]]; then
        if ! (cd $folder && LEVEL=$level REPEAT_DB=build/$level/$output $openroad "$checkout/$after") \
                >> $folder/make.log 2>&1; then
            tail -n 20 $folder/make.log
            fail "$after stopped in run 2 (log $folder/make.log)"
        fi
    fi
    echo "repeat-check: $level $stage: run $run in $folder, $((SECONDS - start)) s"
done

run1=$root/run1/build/$level/$output
run2=$root/run2/build/$level/$output

# ============================================================================
# Views of the abstract stage
# ============================================================================

if [[ $stage == abstract ]]; then
    files=$(cd $run1 && ls | grep -v '^done$')
    if [[ -z $files ]]; then
        fail "run 1 wrote no views"
    fi
    for file in $files; do
        if [[ ! -f $run2/$file ]]; then
            fail "run 2 wrote no $file"
        fi
        if ! cmp -s $run1/$file $run2/$file; then
            line=$(cmp $run1/$file $run2/$file | sed 's/.*line //')
            fail "first difference in views/$file, line $line: run 1 '$(sed -n ${line}p $run1/$file)', run 2 '$(sed -n ${line}p $run2/$file)'"
        fi
    done
    echo "repeat-check: $level $stage: identical, views $(cat $run1/* | sha256sum | cut -c1-16)"
    exit 0
fi

# ============================================================================
# Databases
# ============================================================================

for run in 1 2; do
    if [[ ! -f $root/run$run/build/$level/$output ]]; then
        fail "run $run wrote no $output"
    fi
done
hash1=$(sha256sum < $run1 | cut -c1-16)
hash2=$(sha256sum < $run2 | cut -c1-16)
if [[ $hash1 == "$hash2" ]]; then
    echo "repeat-check: $level $stage: identical, $output $hash1"
    exit 0
fi
echo "repeat-check: $level $stage: $output differs, run 1 $hash1, run 2 $hash2"

for run in 1 2; do
    if ! DIGEST_DB=$root/run$run/build/$level/$output DIGEST_OUT=$root/digest$run \
            $openroad scripts/db_digest.tcl > $root/digest$run.log 2>&1; then
        tail -n 5 $root/digest$run.log
        fail "no digest of run $run (log $root/digest$run.log)"
    fi
    if ! grep -q '^db_digest: ' $root/digest$run.log || [[ ! -s $root/digest$run.txt ]]; then
        fail "digest of run $run is empty (log $root/digest$run.log)"
    fi
done

# The object of the first differing line, with its first line that differs
# in each run ("none" where a run lacks it)
first_difference() {
    local one=$1 two=$2
    local key
    key=$(diff $one $two | grep -m 1 '^[<>] ' | cut -c3- | cut -d' ' -f1-2)
    awk -v key="$key" '$1 " " $2 == key' $one > $root/object1
    awk -v key="$key" '$1 " " $2 == key' $two > $root/object2
    local line1 line2
    line1=$(diff $root/object1 $root/object2 | grep -m 1 '^< ' | cut -c3-302)
    line2=$(diff $root/object1 $root/object2 | grep -m 1 '^> ' | cut -c3-302)
    echo "$key: run 1 '${line1:-none}', run 2 '${line2:-none}'"
}

if ! cmp -s $root/digest1.txt $root/digest2.txt; then
    fail "first difference in content, $(first_difference $root/digest1.txt $root/digest2.txt)"
fi
if ! cmp -s $root/digest1.order $root/digest2.order; then
    fail "same content, first difference in database order, $(first_difference $root/digest1.order $root/digest2.order)"
fi
fail "same content and order in the digest, yet the databases differ byte for byte"
