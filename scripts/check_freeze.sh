#!/bin/bash
# ============================================================================
# check_freeze.sh : RTL, partition budgets and north pins since freeze
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Commit that declared RTL freeze
freeze_commit=3ae676b

reports=${FREEZE_REPORTS:-build/freeze}
top_database=${FREEZE_TOP_DB:-build/vcp_top/2_floorplan.odb}
order_file=signoff/north_pin_order.txt
items=0
failed=0

verdict() {
    local status=$1 item=$2 reason=$3
    items=$((items + 1))
    if [[ $status != PASS ]]; then
        failed=$((failed + 1))
    fi
    echo "$status  $item: $reason"
}

# Lines that carry commands, with comments, blank lines and trailing blanks
# left out
commands() {
    sed -e 's/[[:space:]]*$//' -e '/^[[:space:]]*#/d' -e '/^$/d'
}

if [[ -z $freeze_commit ]]; then
    echo "FAIL  freeze commit: freeze_commit is not set in scripts/check_freeze.sh, so there is nothing to check against until RTL freeze is declared"
    echo "freeze-check: FAIL, not run"
    exit 1
fi

# ============================================================================
# Freeze commit
# ============================================================================

no_history=""
if ! command -v git > /dev/null; then
    no_history="not run, git is not installed"
elif ! git rev-parse --git-dir > /dev/null 2>&1; then
    no_history="not run, $PWD is not a git checkout"
elif ! commit=$(git rev-parse --verify --quiet "$freeze_commit^{commit}"); then
    no_history="not run, freeze commit $freeze_commit is not in the history"
else
    short=$(git rev-parse --short "$commit")
fi

# ============================================================================
# RTL
# ============================================================================

if [[ -n $no_history ]]; then
    verdict FAIL rtl "$no_history"
elif ! git cat-file -e "$commit:rtl" 2> /dev/null; then
    verdict FAIL rtl "not run, the freeze commit $short holds no rtl/"
elif ! changed=$(git diff --name-only "$commit" -- rtl/ 2>&1); then
    verdict FAIL rtl "not run, git diff failed: $changed"
else
    untracked=$(git ls-files --others -- rtl/)
    if [[ -n $changed ]]; then
        verdict FAIL rtl "files changed since $short: $(wc -l <<< "$changed"), first: $(head -n 3 <<< "$changed" | paste -s -d ' ')"
    elif [[ -n $untracked ]]; then
        verdict FAIL rtl "files not in git: $(wc -l <<< "$untracked"), first: $(head -n 3 <<< "$untracked" | paste -s -d ' ')"
    else
        verdict PASS rtl "$(git ls-tree -r --name-only "$commit" -- rtl/ | wc -l) files as at $short"
    fi
fi

# ============================================================================
# Partition port budgets
# ============================================================================

# The [[timing.port]] tables of a configuration and the files it includes,
# read at the freeze commit and in the checkout. Exit status 0 for equal,
# 1 for different and 2 for tables that can not be read.
compare_port_tables() {
    python3 - "$commit" "$1" << 'EOF'
import subprocess
import sys
import tomllib

commit, config = sys.argv[1:3]


def read_checkout(path):
    with open(path, "rb") as handle:
        return handle.read()


def read_freeze(path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True)
    if result.returncode != 0:
        raise OSError(f"{path} is not in the freeze commit")
    return result.stdout


def port_tables(path, read):
    data = tomllib.loads(read(path).decode())
    includes = data.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    tables = []
    for include in includes:
        tables += port_tables(include, read)
    return tables + data.get("timing", {}).get("port", [])


try:
    frozen = port_tables(config, read_freeze)
    current = port_tables(config, read_checkout)
except (OSError, tomllib.TOMLDecodeError, UnicodeDecodeError) as error:
    print(f"not run, {error}")
    sys.exit(2)

if not frozen:
    print(f"not run, {config} has no [[timing.port]] table at the freeze commit")
    sys.exit(2)
if frozen == current:
    print(f"{len(frozen)} [[timing.port]] tables as at the freeze commit")
    sys.exit(0)
if len(frozen) != len(current):
    print(f"{len(frozen)} [[timing.port]] tables at the freeze commit, {len(current)} now")
    sys.exit(1)
for index, (before, after) in enumerate(zip(frozen, current)):
    if before != after:
        keys = [key for key in {**before, **after} if before.get(key) != after.get(key)]
        changes = ", ".join(f"{key} {before.get(key)} -> {after.get(key)}" for key in keys)
        print(f"table {index + 1} (name {before.get('name')}) changed: {changes}")
        sys.exit(1)
EOF
}

for level in vcp_lane vcp_packetizer; do
    config=signoff/$level.toml
    if [[ -n $no_history ]]; then
        verdict FAIL "budgets $level" "$no_history"
    elif ! command -v python3 > /dev/null; then
        verdict FAIL "budgets $level" "not run, python3 is not installed"
    elif reason=$(compare_port_tables $config 2>&1); then
        verdict PASS "budgets $level" "$config: $reason"
    else
        verdict FAIL "budgets $level" "$config: $reason"
    fi
done

# Every command line of the partitions' SDC files counts, since the budgets
# are set through variables as well as on set_input_delay and
# set_output_delay; comments may change.
for level in vcp_lane vcp_packetizer; do
    item="constraints $level"
    if [[ -n $no_history ]]; then
        verdict FAIL "$item" "$no_history"
        continue
    fi
    frozen_files=$(git ls-tree --name-only "$commit" -- constraints/ | grep -E "^constraints/$level\.[^/]*\.sdc$")
    current_files=$(ls constraints/$level.*.sdc 2> /dev/null)
    if [[ -z $frozen_files ]]; then
        verdict FAIL "$item" "not run, the freeze commit $short holds no constraints/$level.*.sdc"
    elif [[ $frozen_files != "$current_files" ]]; then
        verdict FAIL "$item" "files at $short: $(echo $frozen_files); now: $(echo $current_files)"
    else
        differing=""
        for file in $frozen_files; do
            difference=$(diff <(git show "$commit:$file" | commands) <(commands < $file))
            if [[ -n $difference ]]; then
                differing="$file, first: $(grep -m 1 '^[<>]' <<< "$difference")"
                break
            fi
        done
        if [[ -n $differing ]]; then
            verdict FAIL "$item" "commands differ from $short in $differing"
        else
            verdict PASS "$item" "commands of $(echo $frozen_files) as at $short"
        fi
    fi
done

# ============================================================================
# Partition clock budgets
# ============================================================================

clock_script=scripts/clock_report.tcl
clock_budgets="pin_budget pin_spread_budget partition_budget partition_spread_budget"

# One "name value" line per budget variable of the script on standard input.
# Each must be set exactly once to a plain number, or the reason is printed
# and the exit status is 2.
clock_budget_values() {
    awk -v names="$clock_budgets" '
        BEGIN {
            count = split(names, order, " ")
            for (i = 1; i <= count; i++) {
                wanted[order[i]] = 1
            }
        }
        $1 == "set" && ($2 in wanted) {
            if (NF != 3 || $3 !~ /^[0-9]+(\.[0-9]+)?$/) {
                printf "line %d not read: %s", NR, $0
                unread = 1
                exit 2
            }
            if ($2 in value) {
                printf "%s set twice, lines %d and %d", $2, line[$2], NR
                unread = 1
                exit 2
            }
            value[$2] = $3
            line[$2] = NR
        }
        END {
            if (unread) {
                exit 2
            }
            for (i = 1; i <= count; i++) {
                if (!(order[i] in value)) {
                    printf "%s is not set", order[i]
                    exit 2
                }
            }
            for (i = 1; i <= count; i++) {
                print order[i], value[order[i]]
            }
        }'
}

item="clock budgets"
if [[ -n $no_history ]]; then
    verdict FAIL "$item" "$no_history"
elif ! git cat-file -e "$commit:$clock_script" 2> /dev/null; then
    verdict FAIL "$item" "not run, $clock_script is not in the freeze commit $short"
elif [[ ! -f $clock_script ]]; then
    verdict FAIL "$item" "not run, $clock_script is missing"
elif ! frozen_budgets=$(git show "$commit:$clock_script" | clock_budget_values); then
    verdict FAIL "$item" "not run, $clock_script at $short: $frozen_budgets"
elif ! current_budgets=$(clock_budget_values < $clock_script); then
    verdict FAIL "$item" "$clock_script: $current_budgets"
else
    changes=$(paste -d ' ' <(echo "$frozen_budgets") <(echo "$current_budgets") |
        awk '$2 + 0 != $4 + 0 { printf "%s%s %s -> %s", separator, $1, $2, $4; separator = ", " }')
    if [[ -n $changes ]]; then
        verdict FAIL "$item" "$clock_script differs from $short: $changes"
    else
        verdict PASS "$item" "$clock_script: $(paste -s -d ',' <<< "$current_budgets" | sed 's/,/, /g') as at $short"
    fi
fi

# ============================================================================
# North-edge pin order
# ============================================================================

if [[ -n $no_history ]]; then
    verdict FAIL "pin order file" "$no_history"
elif ! git cat-file -e "$commit:$order_file" 2> /dev/null; then
    verdict FAIL "pin order file" "$order_file is not in the freeze commit $short"
elif [[ ! -f $order_file ]]; then
    verdict FAIL "pin order file" "$order_file is missing"
elif ! cmp -s <(git show "$commit:$order_file") $order_file; then
    verdict FAIL "pin order file" "$order_file differs from $short"
else
    verdict PASS "pin order file" "$order_file as at $short"
fi

# The order written from the top floorplan against the order file, both
# without their comment lines
order_log=$reports/north_pin_order.log
current_order=$reports/north_pin_order.txt
if ! command -v openroad > /dev/null; then
    verdict FAIL "pin order database" "not run, openroad is not installed"
elif [[ ! -f $top_database ]]; then
    verdict FAIL "pin order database" "not run, $top_database is missing"
elif [[ ! -f $order_file ]]; then
    verdict FAIL "pin order database" "not run, $order_file is missing"
else
    mkdir -p $reports
    rm -f $current_order
    if ! PIN_ORDER_DB=$top_database PIN_ORDER_OUT=$current_order \
            openroad -no_init -no_splash -exit scripts/north_pin_order.tcl > $order_log 2>&1 ||
            [[ ! -f $current_order ]]; then
        message=$(grep -m 1 '^Error' $order_log || tail -n 1 $order_log)
        verdict FAIL "pin order database" "not run, scripts/north_pin_order.tcl stopped: ${message:-no output} (see $order_log)"
    else
        reason=$(awk '
            /^#/                { next }
            FILENAME == ARGV[1] { frozen[++frozen_count] = $0; next }
                                { current[++current_count] = $0 }
            END {
                for (i = 1; i <= frozen_count || i <= current_count; i++) {
                    if (frozen[i] != current[i]) {
                        printf "position %d is \"%s\" in the order file and \"%s\" in the database", \
                            i, frozen[i], current[i]
                        exit 1
                    }
                }
                printf "%d pins in order", frozen_count
            }' $order_file $current_order)
        if [[ $? == 0 ]]; then
            verdict PASS "pin order database" "$top_database: $reason"
        else
            verdict FAIL "pin order database" "$top_database: $reason (written to $current_order)"
        fi
    fi
fi

if (( failed )); then
    echo "freeze-check: FAIL, $failed of $items items"
    exit 1
fi
echo "freeze-check: PASS, $items items against $short"
