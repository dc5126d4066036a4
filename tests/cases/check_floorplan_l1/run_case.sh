#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_case.sh : floorplan check of smr_l1 on one edited layout
# ----------------------------------------------------------------------------
# tests/cases/check_floorplan_l1/run_case.sh CASE PLACED_DEF FIGURES
# The case's edit.tcl is applied to a copy of the layout, and the check's
# output and exit status are passed on.
set -uo pipefail
cd "$(dirname "$0")/../../.."

name="${1:-}"
def="${2:-}"
figures="${3:-}"
case_dir=tests/cases/check_floorplan_l1/$name
out=build/tests/check_floorplan_l1
tool=(openroad -no_init -no_splash -threads 4 -exit)
export FLOW_SETTINGS=flow/smr_l1 FLOW_GRADE=smr_l1

fail() { echo "case: FAIL: $*"; exit 2; }

[ -f "$case_dir/edit.tcl" ] || fail "no case '$name'"
[ -f "$def" ] || fail "no layout '$def'"
[ -f "$figures" ] || fail "no figures '$figures'"
command -v openroad >/dev/null || fail "openroad not found"
mkdir -p "$out"

FLOW_DEF=$def FLOW_EDIT=$case_dir/edit.tcl FLOW_EDITED=$out/$name.def \
    "${tool[@]}" tests/edit_def.tcl > "$out/$name.edit.log" 2>&1 || fail "the edit failed, see $out/$name.edit.log"
[ -s "$out/$name.def" ] || fail "the edit wrote no layout"

FLOW_GRADE=smr_l1 FLOW_DEF=$out/$name.def FLOW_FIGURES=$figures "${tool[@]}" scripts/check_floorplan_l1.tcl
