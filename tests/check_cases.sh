#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_cases.sh : the project's checks against their bad inputs
# ----------------------------------------------------------------------------
# Each case names the check, how it runs, and the line it must print.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/check_cases
mkdir -p "$log_dir"
passed=0
failed=0

# $1 case name, $2 expected outcome (fail or pass), $3 line that must appear,
# then the command
expect() {
    local name=$1 outcome=$2 line=$3
    shift 3
    local status=0
    "$@" > "$log_dir/$name.log" 2>&1 || status=$?
    if [ "$outcome" = fail ] && [ "$status" -eq 0 ]; then
        echo "case $name: FAILED, the check passed"
        failed=$((failed + 1))
    elif [ "$outcome" = pass ] && [ "$status" -ne 0 ]; then
        echo "case $name: FAILED, the check failed with exit $status"
        failed=$((failed + 1))
    elif ! grep -qF -- "$line" "$log_dir/$name.log"; then
        echo "case $name: FAILED, no line '$line' in $log_dir/$name.log"
        failed=$((failed + 1))
    else
        echo "case $name: ok, $(grep -F -m1 -- "$line" "$log_dir/$name.log")"
        passed=$((passed + 1))
    fi
}

# ============================================================================
# Cases
# ============================================================================

expect released_sums_moved_cell fail "build/smr/final.def differs from its release" \
    tests/cases/released_sums_moved_cell.sh signoff/released_layouts.sha256 scripts/layout_sums.py

expect xcheck_tvalid_unreset fail "m_axis_tvalid unknown" \
    tools/xcheck.sh 1 tests/cases/xcheck_tvalid_unreset.patch

expect loop_report_no_loop fail "matches no L register" \
    env CHECK_DB=tests/cases/small_block.def CHECK_LOG=$log_dir/loop_report.run scripts/run_check.sh loop_report

expect vt_share_over fail "SLVT share 40.00% is over 25%" \
    env CHECK_DB=tests/cases/small_block.def CHECK_LOG=$log_dir/vt_share.run scripts/run_check.sh vt_share

expect vt_share_count_over fail "SLVT cells, over the count of 1" \
    env CHECK_DB=tests/cases/small_block.def CHECK_SLVT_COUNT=1 CHECK_LOG=$log_dir/vt_share_count.run \
    scripts/run_check.sh vt_share

expect clock_report_no_tree fail "no clock tree" \
    env CHECK_DB=tests/cases/small_block.def CHECK_LOG=$log_dir/clock_report.run scripts/run_check.sh clock_report

expect scan_small pass "SCAN SHIFT PASS" \
    tools/scan_shift.sh tests/cases/scan_small.v

expect scan_small_lengths fail "chain lengths 3 2 1 1 1 1 1 1 1 1 1 1 1 1 1 1 against" \
    env SCAN_LENGTHS=stitched tools/scan_shift.sh tests/cases/scan_small.v

expect scan_small_broken fail "chain 9: scan_out[9] does not follow scan_in[9]" \
    tools/scan_shift.sh tests/cases/scan_small_broken.v

expect final_negative_setup fail "setup slack -3.2 ps is negative" \
    scripts/check_final.sh tests/cases/check_final/negative_setup.log tests/cases/check_final/empty_pending

expect final_router_violations fail "4 router violations" \
    scripts/check_final.sh tests/cases/check_final/router_violations.log tests/cases/check_final/empty_pending

expect final_missing_hold fail "no hold slack line" \
    scripts/check_final.sh tests/cases/check_final/missing_hold.log tests/cases/check_final/empty_pending

expect equivalence_inverted_output fail "not equivalent (exit 1)" \
    tests/cases/netlist_inverted_output.sh build/smr/final.v "${EQUIV_CHECK:?the equivalence check is named by make}"

expect clock_regions_no_sram fail "no SRAM clock pin" \
    env CHECK_DB=tests/cases/small_block.def CHECK_CORNER=ss CHECK_LOG=$log_dir/clock_regions.run \
    scripts/run_check.sh clock_regions

expect abstract_pin_in_notch fail "pin scan_out[3] (M5 131.616 131.580 131.640 131.664) lies in the notch" \
    env CHECK_OUT=$log_dir/abstract_pin_in_notch \
    tests/cases/abstract_pin_in_notch.sh views/smr.lef scripts/abstract_check.sh

expect abstract_late_output fail "output m_axis_tvalid clock to output is" \
    env CHECK_OUT=$log_dir/abstract_late_output \
    tests/cases/abstract_late_output.sh views/smr_ss.lib scripts/abstract_check.sh

expect abstract_into_notch fail "neighbour: obstruction of u_smr (OVERLAP 10.032 97.782 98.782 185.532) overlaps u_neighbour by 1.000 by 87.750 um" \
    env CHECK_OUT=$log_dir/abstract_into_notch \
    tests/cases/abstract_into_notch.sh views/smr.lef scripts/abstract_check.sh

expect ir_share_over fail "ir_share: FAIL: 1 rail(s) over 2.25%" \
    scripts/ir_share.sh tests/cases/ir_share/over_share.json 2.25

expect ir_share_unparsed fail "unparsed drop of drop/VDD" \
    scripts/ir_share.sh tests/cases/ir_share/unparsed.json 2.25

expect hold_report_no_tree fail "hold_report: FAIL: no clock tree" \
    env CHECK_DB=tests/cases/small_block.def CHECK_LOG=$log_dir/hold_report.run scripts/run_check.sh hold_report

expect scan_capture_small pass "SCAN CAPTURE PASS" \
    tools/scan_capture.sh tests/cases/scan_capture_small.v

expect scan_capture_small_swapped fail "chain 1 flip-flop 1 (chain_1_1): 32 of 64 patterns differ" \
    tests/cases/scan_capture_swap.sh tests/cases/scan_capture_small.v tools/scan_capture.sh tests/cases/scan_capture_small.v 1

expect scan_capture_final_swapped fail "mismatches at the two exchanged flip-flops only" \
    tests/cases/scan_capture_swap.sh build/smr/final.v tools/scan_capture.sh build/smr/final.v 1

expect power_budget_missing_row fail "1 instance(s) of the layout missing from tests/cases/power_budget/missing_row/instances.tsv (inv_b)" \
    env CHECK_DB=tests/cases/small_block.def CHECK_SPEF=tests/cases/power_budget/small_block.spef \
    CHECK_POWER=tests/cases/power_budget/missing_row CHECK_LOG=$log_dir/power_budget_missing_row.run \
    scripts/run_check.sh power_budget

expect power_budget_truncated fail "tests/cases/power_budget/truncated/instances.tsv line 6, unparsed: buf_out" \
    env CHECK_DB=tests/cases/small_block.def CHECK_SPEF=tests/cases/power_budget/small_block.spef \
    CHECK_POWER=tests/cases/power_budget/truncated CHECK_LOG=$log_dir/power_budget_truncated.run \
    scripts/run_check.sh power_budget

expect gate_copy_good pass "fold_gate_copies: PASS (1 gate copies folded)" \
    python3 scripts/fold_gate_copies.py tests/cases/gate_copy/copy_good.v $log_dir/copy_good.v

expect gate_copy_other_enable fail "ENA comes from d, its gate's from enable" \
    python3 scripts/fold_gate_copies.py tests/cases/gate_copy/copy_other_enable.v $log_dir/copy_other_enable.v

expect gate_copy_inverted_clock fail "CLK comes from clk inverted" \
    python3 scripts/fold_gate_copies.py tests/cases/gate_copy/copy_inverted_clock.v $log_dir/copy_inverted_clock.v

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
