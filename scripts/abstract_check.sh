#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# abstract_check.sh : load check of the LEF and both Liberty views
# ----------------------------------------------------------------------------
# scripts/abstract_check.sh [LIMIT_S]
# CHECK_LEF, CHECK_LIB_SS, CHECK_LIB_FF and CHECK_SDC_DIR name other views,
# CHECK_NAME the views' name and CHECK_STEPS a part of the steps.
# Every step runs, each in a session of its own, and a failed step fails the
# check after the last one.
set -uo pipefail
cd "$(dirname "$0")/.."

limit_s="${1:-600}"
tool="${CHECK_TOOL:-openroad}"
lef="${CHECK_LEF:-views/smr/smr.lef}"
sdc_dir="${CHECK_SDC_DIR:-build/smr/views}"
out="${CHECK_OUT:-build/abstract_check}"
name="${CHECK_NAME:-smr}"
steps="${CHECK_STEPS:-layout neighbour ss ff}"

fail() { echo "abstract_check: FAIL: $*"; exit 1; }

command -v "$tool" >/dev/null || fail "$tool not found"
mkdir -p "$out"

# the abstract alone, the abstract among its test neighbours with nets
# routed beside them, then each Liberty view alone
failed=""
for step in $steps; do
    lib=""
    report="$out/arcs_$step.txt"
    case $step in
        ss) lib="${CHECK_LIB_SS:-views/smr/smr_ss.lib}" ;;
        ff) lib="${CHECK_LIB_FF:-views/smr/smr_ff.lib}" ;;
        neighbour) report="$out/neighbour_drc.rpt" ;;
    esac
    log="$out/$step.log"
    status=0
    CHECK_STEP=$step CHECK_LEF="$lef" CHECK_LIB="$lib" CHECK_SDC="$sdc_dir/${name}_func_$step.sdc" \
        CHECK_REPORT="$report" \
        timeout "$limit_s" "$tool" -no_init -no_splash -threads 1 -exit "scripts/abstract_check.tcl" \
        > "$log" 2>&1 || status=$?

    grep '^abstract_check' "$log"
    if [ "$status" -eq 124 ]; then
        echo "abstract_check: FAIL: $step: time-out after $limit_s s"
    elif [ "$status" -ne 0 ]; then
        echo "abstract_check: FAIL: $step: exit $status, see $log"
    elif ! grep -qi "^abstract_check: PASS $step " "$log"; then
        echo "abstract_check: FAIL: $step: no pass line in $log"
    else
        continue
    fi
    failed="$failed $step"
done

[ -z "$failed" ] || fail "failed steps:$failed"
echo "abstract_check: PASS ($steps)"
