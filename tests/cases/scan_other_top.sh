#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_other_top.sh : scan netlist copy with its top renamed
# ----------------------------------------------------------------------------
# tests/cases/scan_other_top.sh NETLIST.v CHECK
# CHECK runs on a copy whose top module smr is named smr_other, and must
# refuse a top that it has no bench for.
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist="${1:-}"
check="${2:-}"
[ -f "$netlist" ] || { echo "case: FAIL: no netlist '$netlist'"; exit 2; }
[ -x "$check" ] || { echo "case: FAIL: no check '$check'"; exit 2; }

copy="build/check_cases/$(basename "$netlist" .v)_other_top.v"
mkdir -p build/check_cases
sed 's/^module smr /module smr_other /' "$netlist" > "$copy"
grep -q '^module smr_other ' "$copy" || { echo "case: FAIL: no module smr in $netlist"; exit 2; }

"$check" "$copy"
