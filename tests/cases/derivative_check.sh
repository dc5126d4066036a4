#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# derivative_check.sh : one report script run as smr_l1's copy
# ----------------------------------------------------------------------------
# tests/cases/derivative_check.sh NAME, with the CHECK_* variables of
# scripts/run_check.sh. The copy is made by the Makefile's own rule, in a
# folder of the cases.
set -uo pipefail
cd "$(dirname "$0")/../.."

name="${1:-}"
copies=build/check_cases/smr_l1

[ -f "scripts/$name.tcl" ] || { echo "case: FAIL: no scripts/$name.tcl"; exit 2; }
make --no-print-directory GRADE=smr_l1 BUILD=$copies "$copies/src/scripts/$name.tcl" \
    || { echo "case: FAIL: no copy of scripts/$name.tcl"; exit 2; }

FLOW_GRADE=smr_l1 CHECK_SCRIPTS=$copies/src/scripts scripts/run_check.sh "$name"
