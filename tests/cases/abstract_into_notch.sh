#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# abstract_into_notch.sh : LEF copy whose west arm reaches into the notch
# ----------------------------------------------------------------------------
# tests/cases/abstract_into_notch.sh LEF CHECK [ARGS..]
# CHECK runs with CHECK_LEF naming the copy and must refuse it.
set -euo pipefail
cd "$(dirname "$0")/../.."

lef="${1:-}"
shift || true
[ -f "$lef" ] || { echo "case: FAIL: no LEF '$lef'" >&2; exit 1; }
[ $# -gt 0 ] || { echo "case: FAIL: no check command" >&2; exit 1; }

copy="build/check_cases/abstract_into_notch.lef"
mkdir -p build/check_cases

# The obstructions of the L's west arm on M1 to M7 and the OVERLAP polygon
# grow 1 um east, into the notch, where the neighbour lies.
sed -E -e 's/^( +RECT 0 87\.75) 87\.75 (175\.5 ;)$/\1 88.75 \2/' \
    -e 's/^( +POLYGON 0 0 175\.5 0 175\.5 87\.75) 87\.75 87\.75 87\.75 (175\.5 0 175\.5 ;)$/\1 88.75 87.75 88.75 \2/' \
    "$lef" > "$copy"
changed=$(diff "$lef" "$copy" | grep -c '^>' || true)
if [ "$changed" -ne 8 ]; then
    echo "case: FAIL: $changed lines of $lef changed, not the 7 metal rectangles and the OVERLAP polygon" >&2
    exit 1
fi

CHECK_LEF="$copy" "$@"
