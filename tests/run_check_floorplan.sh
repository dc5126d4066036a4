#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_check_floorplan.sh : the floorplan check on inputs it must refuse
# ----------------------------------------------------------------------------
# tests/run_check_floorplan.sh PLACED_DEF FIGURES OPENROAD_COMMAND..
# Each case in tests/cases/check_floorplan/ gives a bad figures file or an
# edit of the placed layout, and the text that the check must print.
set -u
def=$1
figures=$2
shift 2
out=build/tests/check_floorplan
mkdir -p "$out"
failed=0

for case in tests/cases/check_floorplan/*/; do
    name=$(basename "$case")
    case_def=$def
    case_figures=$figures
    if [ -f "$case/synth_figures.txt" ]; then
        case_figures=$case/synth_figures.txt
    fi
    if [ -f "$case/edit.tcl" ]; then
        case_def=$out/$name.def
        if ! FLOW_DEF=$def FLOW_EDIT=$case/edit.tcl FLOW_EDITED=$case_def \
                env "$@" tests/edit_def.tcl > "$out/$name.edit.log" 2>&1; then
            echo "case $name: the edit failed, see $out/$name.edit.log"
            failed=1
            continue
        fi
    fi

    FLOW_DEF=$case_def FLOW_FIGURES=$case_figures env "$@" scripts/check_floorplan.tcl > "$out/$name.log" 2>&1
    status=$?
    expect=$(cat "$case/expect")
    if [ $status -ne 0 ] && grep -qF "$expect" "$out/$name.log"; then
        echo "case $name: refused as expected: $(grep -F "$expect" "$out/$name.log" | head -1)"
    else
        echo "case $name: not refused (exit $status, no '$expect'), see $out/$name.log"
        failed=1
    fi
done
exit $failed
