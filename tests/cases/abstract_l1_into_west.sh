#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# abstract_l1_into_west.sh : smr_l1 LEF copy reaching 1 um past its west edge
# ----------------------------------------------------------------------------
# tests/cases/abstract_l1_into_west.sh LEF CHECK [ARGS..]
# CHECK runs with CHECK_LEF naming the copy and must refuse it.
set -euo pipefail
cd "$(dirname "$0")/../.."

lef="${1:-}"
shift || true
[ -f "$lef" ] || { echo "case: FAIL: no LEF '$lef'" >&2; exit 1; }
[ $# -gt 0 ] || { echo "case: FAIL: no check command" >&2; exit 1; }

copy="build/check_cases/abstract_l1_into_west.lef"
mkdir -p build/check_cases

# The obstructions on M1 to M7 grow 1 um west, where the west neighbour lies.
sed -E 's/^( +RECT) 0 0 (120\.744 97\.2 ;)$/\1 -1 0 \2/' "$lef" > "$copy"
changed=$(diff "$lef" "$copy" | grep -c '^>' || true)
if [ "$changed" -ne 7 ]; then
    echo "case: FAIL: $changed lines of $lef changed, not the 7 metal rectangles" >&2
    exit 1
fi

CHECK_LEF="$copy" "$@"
