#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# derivative_check.sh : one report script run on smr_l1's settings
# ----------------------------------------------------------------------------
# tests/cases/derivative_check.sh NAME, with the CHECK_* variables of
# scripts/run_check.sh
set -uo pipefail
cd "$(dirname "$0")/../.."

name="${1:-}"
[ -f "scripts/$name.tcl" ] || { echo "case: FAIL: no scripts/$name.tcl"; exit 2; }

FLOW_SETTINGS=flow/smr_l1 FLOW_GRADE=smr_l1 scripts/run_check.sh "$name"
