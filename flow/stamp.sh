#!/bin/bash
# ============================================================================
# stamp.sh : content hash of a stage's inputs, rewritten only on change
# ============================================================================

# The checkout is laid anew each session while build/ stays, so stages are
# redone on content, never on dates. Arguments are files, or text after '='.
set -euo pipefail

stamp=$1
shift

digest=$(
    for input in "$@"; do
        if [[ $input == =* ]]; then
            printf '%s\n' "$input"
        else
            printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
        fi
    done | sha256sum | cut -d' ' -f1
)

if [[ ! -f $stamp || $(cat "$stamp") != "$digest" ]]; then
    mkdir -p "$(dirname "$stamp")"
    printf '%s\n' "$digest" > "$stamp"
fi
