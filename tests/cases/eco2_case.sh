#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eco2_case.sh : a change's check on an edited layout copy
# ----------------------------------------------------------------------------
# tests/cases/eco2_case.sh CHANGES final.def FIGURES
# tests/cases/eco2_case.sh CHANGES final.v CHECK
# The floorplan check or CHECK reads a copy with the change list applied,
# and its output and exit status are passed on.
set -uo pipefail
cd "$(dirname "$0")/../.."

changes="${1:-}"
layout="${2:-}"
figures_or_check="${3:-}"
out="${CHECK_OUT:-build/check_cases/eco2}"
name=$(basename "$changes" .txt)
tool=(openroad -no_init -no_splash -threads 4 -exit)
export FLOW_SETTINGS=flow/smr FLOW_GRADE=smr

fail() { echo "case: FAIL: $*"; exit 2; }

[ -f "$changes" ] || fail "no change list '$changes'"
[ -f "$layout" ] || fail "no layout '$layout'"
mkdir -p "$out"

case "$layout" in
    *.def)
        [ -f "$figures_or_check" ] || fail "no figures '$figures_or_check'"
        command -v openroad >/dev/null || fail "openroad not found"
        CHANGE_LIST=$changes FLOW_DEF=$layout FLOW_EDIT=tests/cases/eco2_apply.tcl FLOW_EDITED=$out/$name.def \
            "${tool[@]}" tests/edit_def.tcl > "$out/$name.edit.log" 2>&1 || fail "the edit failed, see $out/$name.edit.log"
        [ -s "$out/$name.def" ] || fail "the edit wrote no layout"
        CHANGE_LIST=$changes FLOW_DEF=$out/$name.def FLOW_FIGURES=$figures_or_check "${tool[@]}" scripts/check_floorplan.tcl
        ;;
    *.v)
        [ -x "$figures_or_check" ] || fail "no check '$figures_or_check'"
        python3 tests/cases/eco2_apply.py "$changes" "$layout" "$out/$name.v" || fail "the edit failed"
        CHANGE_LIST=$changes SCAN_OUT=$out/$(basename "$figures_or_check" .sh) SCAN_LENGTHS=stitched "$figures_or_check" "$out/$name.v"
        ;;
    *)
        fail "layout '$layout' is neither DEF nor Verilog"
        ;;
esac
