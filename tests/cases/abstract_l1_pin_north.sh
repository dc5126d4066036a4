#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# abstract_l1_pin_north.sh : smr_l1 LEF copy with scan_out[3] on the north edge
# ----------------------------------------------------------------------------
# tests/cases/abstract_l1_pin_north.sh LEF CHECK [ARGS..]
# CHECK runs with CHECK_LEF naming the copy and must refuse it.
set -euo pipefail
cd "$(dirname "$0")/../.."

lef="${1:-}"
shift || true
[ -f "$lef" ] || { echo "case: FAIL: no LEF '$lef'" >&2; exit 1; }
[ $# -gt 0 ] || { echo "case: FAIL: no check command" >&2; exit 1; }

copy="build/check_cases/abstract_l1_pin_north.lef"
mkdir -p build/check_cases

# The pin's shape moves from the south edge to the middle of the north edge,
# on the same M5 track pitch.
sed -E '/^  PIN scan_out\[3\]$/,/^  END scan_out\[3\]$/s/RECT .*/RECT 60.384 97.116 60.408 97.2 ;/' \
    "$lef" > "$copy"
if cmp -s "$lef" "$copy"; then
    echo "case: FAIL: no pin scan_out[3] in $lef" >&2
    exit 1
fi

CHECK_LEF="$copy" "$@"
