#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# settings_missing.sh : a stage script without its settings folder
# ----------------------------------------------------------------------------
# tests/cases/settings_missing.sh unset|lacking
# unset runs the abstract stage with no FLOW_SETTINGS, lacking with a copy of
# smr_l1's settings that holds setup.tcl alone.
set -uo pipefail
cd "$(dirname "$0")/../.."

mode="${1:-}"
folder=build/check_cases/settings_lacking

command -v openroad >/dev/null || { echo "case: FAIL: openroad not found"; exit 2; }
case $mode in
    unset)
        env -u FLOW_SETTINGS openroad -no_init -no_splash -exit flow/lib/views_lef.tcl ;;
    lacking)
        rm -rf "$folder" && mkdir -p "$folder" && cp flow/smr_l1/setup.tcl "$folder/" \
            || { echo "case: FAIL: no copy of the settings"; exit 2; }
        FLOW_SETTINGS=$folder FLOW_GRADE=smr_l1 openroad -no_init -no_splash -exit flow/lib/views_lef.tcl ;;
    *)
        echo "case: FAIL: mode '$mode' is neither unset nor lacking"; exit 2 ;;
esac
