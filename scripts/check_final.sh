#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_final.sh : slack and router violations of the final layout
# ----------------------------------------------------------------------------
# scripts/check_final.sh FINAL_LOG [PENDING [NAME]]
set -uo pipefail

log="${1:-}"
pending="${2:-signoff/pending}"
name="${3:-smr}"

fail() { echo "check_final: FAIL: $*" >&2; exit 1; }

[ -n "$log" ] || fail "usage: scripts/check_final.sh FINAL_LOG [PENDING [NAME]]"
[ -f "$log" ] || fail "no log $log"
[ -f "$pending" ] || fail "no pending list $pending"

# A miss passes only while the pending list names its check.
listed() { grep -qE "^$name:$1([: ]|$)" "$pending"; }

setup=$(sed -n 's/^worst slack max \(-\?[0-9.]\+\)$/\1/p' "$log" | tail -1)
hold=$(sed -n 's/^worst slack min \(-\?[0-9.]\+\)$/\1/p' "$log" | tail -1)
drc=$(sed -n 's/.*check_drc: \([0-9]\+\) violations\.$/\1/p' "$log" | tail -1)

[ -n "$setup" ] || fail "no setup slack line in $log"
[ -n "$hold" ] || fail "no hold slack line in $log"
[ -n "$drc" ] || fail "no router check line in $log"

status=0
for item in "setup $setup" "hold $hold"; do
    set -- $item
    if awk -v v="$2" 'BEGIN { exit !(v < 0) }'; then
        if listed slack; then
            echo "check_final: $1 slack $2 ps, listed as pending"
        else
            echo "check_final: $1 slack $2 ps is negative" >&2
            status=1
        fi
    else
        echo "check_final: $1 slack $2 ps"
    fi
done

if [ "$drc" -ne 0 ]; then
    if listed routing; then
        echo "check_final: $drc router violations, listed as pending"
    else
        echo "check_final: $drc router violations" >&2
        status=1
    fi
else
    echo "check_final: 0 router violations"
fi

[ "$status" -eq 0 ] || fail "see above"
echo "check_final: PASS"
