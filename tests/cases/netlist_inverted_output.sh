#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# netlist_inverted_output.sh : netlist copy with m_axis_tvalid inverted
# ----------------------------------------------------------------------------
# tests/cases/netlist_inverted_output.sh NETLIST.v CHECK [ARGS..]
# CHECK runs with the copy as its last argument and must refuse it.
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist="${1:-}"
shift || true
[ -f "$netlist" ] || { echo "case: FAIL: no netlist '$netlist'" >&2; exit 1; }
[ $# -gt 0 ] || { echo "case: FAIL: no check command" >&2; exit 1; }

copy="build/check_cases/$(basename "$netlist" .v)_inverted_output.v"
mkdir -p build/check_cases

# The port buffer of m_axis_tvalid becomes an inverter of the same size.
sed -E '/^ BUFx2_ASAP7_75t_S?L /{N;s/^ BUF(x2_ASAP7_75t_S?L .*\n *\.Y\(m_axis_tvalid\)\);)$/ INV\1/}' \
    "$netlist" > "$copy"
changed=$(diff "$netlist" "$copy" | grep -c '^>' || true)
[ "$changed" -eq 1 ] || { echo "case: FAIL: $changed lines changed, expected 1" >&2; exit 1; }
diff "$netlist" "$copy" | grep '^[<>]' || true

"$@" "$copy"
