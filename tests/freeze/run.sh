#!/bin/bash
# ============================================================================
# run.sh : the freeze check fails on each bad input
# ============================================================================

# Every case runs scripts/check_freeze.sh of the working tree in a clone,
# frozen at a commit of the clone, against a small top database of
# tests/cases/north_pins.tcl. A case passes when the named items show the
# expected verdict and the exit status agrees.
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

openroad="openroad -no_init -no_splash -exit"
scratch=$(mktemp -d "${TMPDIR:-/tmp}/freeze_tests.XXXXXX")
trap 'rm -rf "$scratch"' EXIT
clone=$scratch/clone
logs=$scratch/logs
mkdir -p $logs
passed=0
failed=0

stop() {
    echo "FAIL  $1"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
}

# ============================================================================
# Frozen clone
# ============================================================================

for tool in git openroad python3; do
    command -v $tool > /dev/null || stop "$tool is not installed"
done

git clone --quiet "$root" $clone || stop "the repository could not be cloned"
cp scripts/check_freeze.sh scripts/north_pin_order.tcl scripts/clock_report.tcl $clone/scripts/ ||
    stop "the check could not be copied"

for variant in good swapped unplaced; do
    PINS_DB=$scratch/top_$variant.odb PINS_VARIANT=$variant \
        $openroad tests/cases/north_pins.tcl > $logs/top_$variant.log 2>&1 ||
        stop "the $variant case database could not be built (see $logs/top_$variant.log)"
done

# The clone's order file is written from the case database and frozen
(cd $clone && PIN_ORDER_DB=$scratch/top_good.odb PIN_ORDER_OUT=signoff/north_pin_order.txt \
    $openroad scripts/north_pin_order.tcl) > $logs/order.log 2>&1 || stop "the order file could not be written"
expected="dump_data[0] M5|dump_data[1] M7|dump_valid M5|core_clk M7|eg_data[0] M5|eg_valid M7"
listed=$(grep -v '^#' $clone/signoff/north_pin_order.txt | paste -s -d '|')
if [[ $listed != "$expected" ]]; then
    stop "north_pin_order.tcl listed '$listed', expected '$expected'"
fi
echo "PASS  order listing: six north pins west to east, west and south pins left out"
passed=$((passed + 1))

git -C $clone add scripts signoff/north_pin_order.txt &&
    git -C $clone commit --quiet --allow-empty -m "Freeze for the freeze check's tests" || stop "the freeze commit could not be made"
freeze=$(git -C $clone rev-parse HEAD)

# ============================================================================
# Cases
# ============================================================================

# Runs the check in the clone; the arguments are the case name, the exit
# status expected (0 or 1), then pairs of an item and the start of its line.
expect() {
    local name=$1 status=$2
    shift 2
    local log=$logs/$name.log
    (cd $clone && FREEZE_REPORTS=$scratch/reports/$name FREEZE_TOP_DB=${case_database:-$scratch/top_good.odb} \
        bash scripts/check_freeze.sh) > $log 2>&1
    local actual=$?
    local faults=()
    if (( (actual != 0) != status )); then
        faults+=("exit status $actual")
    fi
    while (( $# )); do
        local item=$1 start=$2
        shift 2
        grep -q -F -- "$start  $item:" $log || faults+=("no '$start  $item' line")
    done
    if (( ${#faults[@]} )); then
        echo "FAIL  $name: ${faults[*]}"
        sed 's/^/      /' $log
        failed=$((failed + 1))
    else
        echo "PASS  $name: $(grep -m 1 -v '^PASS' $log)"
        passed=$((passed + 1))
    fi
}

# A bad input whose edit matched nothing fails its case
edit() {
    local name=$1 file=$2 script=$3
    cp $clone/$file $scratch/before
    sed -i "$script" $clone/$file
    if cmp -s $scratch/before $clone/$file; then
        echo "FAIL  $name: the edit '$script' left $file as it was"
        failed=$((failed + 1))
        return 1
    fi
}

restore() {
    git -C $clone checkout --quiet -- "$@"
}

set_freeze() {
    sed -i "s/^freeze_commit=.*/freeze_commit=$1/" $clone/scripts/check_freeze.sh
}

git_items=(rtl "budgets vcp_lane" "budgets vcp_packetizer" "constraints vcp_lane"
           "constraints vcp_packetizer" "clock budgets" "pin order file")
all_pass() {
    for item in "${git_items[@]}" "$@"; do
        printf '%s\0%s\0' "$item" PASS
    done
}
mapfile -d '' -t unchanged < <(all_pass "pin order database")
mapfile -d '' -t git_unchanged < <(all_pass)

# No freeze commit yet
set_freeze ""
expect unset_commit 1 "freeze commit" FAIL

# Unchanged since the freeze
set_freeze $freeze
expect unchanged 0 "${unchanged[@]}"

# No database: the git items pass, the database item is not run and fails
case_database=$scratch/missing.odb expect missing_database 1 "${git_unchanged[@]}" "pin order database" "FAIL"

# A commit that is not in the history
set_freeze 0123456789abcdef0123456789abcdef01234567
expect unknown_commit 1 rtl FAIL "budgets vcp_lane" FAIL "clock budgets" FAIL "pin order file" FAIL
set_freeze $freeze

# (a) One RTL line
if edit rtl_line rtl/lane/vcp_lane.sv 's/BASELINES_PER_LANE = 32,/BASELINES_PER_LANE = 16,/'; then
    expect rtl_line 1 rtl FAIL "budgets vcp_lane" PASS
fi
restore rtl/lane/vcp_lane.sv

echo "module vcp_spare; endmodule" > $clone/rtl/top/vcp_spare.sv
expect rtl_untracked 1 rtl FAIL
rm -f $clone/rtl/top/vcp_spare.sv

# (b) One partition budget, in the configuration and in the constraints
if edit lane_budget signoff/vcp_lane.common.toml '0,/input_pct  = \[0.0, 30.0\]/s//input_pct  = [0.0, 31.0]/'; then
    expect lane_budget 1 "budgets vcp_lane" FAIL rtl PASS
fi
restore signoff/vcp_lane.common.toml

if edit packetizer_sdc constraints/vcp_packetizer.func.sdc 's/^set egress_budget 500$/set egress_budget 510/'; then
    expect packetizer_sdc 1 "constraints vcp_packetizer" FAIL "budgets vcp_packetizer" PASS
fi
restore constraints/vcp_packetizer.func.sdc

# A comment alone may change
if edit sdc_comment constraints/vcp_lane.func.sdc '0,/^# Mode$/s//# Modes/'; then
    expect sdc_comment 0 "constraints vcp_lane" PASS
fi
restore constraints/vcp_lane.func.sdc

# (c) Partition clock budgets: one changed, one not a plain number, one
# missing, and the script gone
if edit clock_spread scripts/clock_report.tcl 's/^set partition_spread_budget 50\.0$/set partition_spread_budget 65.0/'; then
    expect clock_spread 1 "clock budgets" FAIL rtl PASS
fi
restore scripts/clock_report.tcl

if edit clock_unparsed scripts/clock_report.tcl 's/^set partition_budget .*/set partition_budget [expr {200.0 + 20.0}]/'; then
    expect clock_unparsed 1 "clock budgets" FAIL
fi
restore scripts/clock_report.tcl

if edit clock_unset scripts/clock_report.tcl '/^set pin_spread_budget /d'; then
    expect clock_unset 1 "clock budgets" FAIL
fi
restore scripts/clock_report.tcl

rm $clone/scripts/clock_report.tcl
expect clock_script_missing 1 "clock budgets" FAIL "budgets vcp_lane" PASS
restore scripts/clock_report.tcl

# (d) Two lines of the order file swapped
if edit swapped_lines signoff/north_pin_order.txt '2{h;d};3{G}'; then
    expect swapped_lines 1 "pin order file" FAIL "pin order database" FAIL
fi
restore signoff/north_pin_order.txt

# The database's order moved, or a pin left unplaced
case_database=$scratch/top_swapped.odb expect swapped_pins 1 "pin order file" PASS "pin order database" FAIL
case_database=$scratch/top_unplaced.odb expect unplaced_pin 1 "pin order database" FAIL

echo "$passed passed, $failed failed"
(( failed == 0 ))
