#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_enable_held.sh : scan enable held by case analysis in shift
# ----------------------------------------------------------------------------
# tests/cases/scan_enable_held.sh GRADE [CORNER]
set -euo pipefail
cd "$(dirname "$0")/../.."

grade="${1:?grade}"
corner="${2:-ss}"
out=build/check_cases/scan_enable_held
mkdir -p "$out"

# shift constraints with scan_en held at 1 after the clock
awk '{ print } /^set_clock_uncertainty -hold/ { print "set_case_analysis 1 [get_ports scan_en]" }' \
    constraints/shift.sdc > "$out/shift_held.sdc"
grep -q "^set_case_analysis 1" "$out/shift_held.sdc"

CHECK_DB=build/$grade/final.def CHECK_SPEF=build/$grade/final.spef CHECK_CORNER=$corner \
    CHECK_SDC=$out/shift_held.sdc CHECK_NAME=$grade CHECK_LOG=$out/scan_enable.log \
    scripts/run_check.sh scan_enable
