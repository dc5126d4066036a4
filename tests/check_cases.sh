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

expect released_sums_view_byte fail "build/smr/views/smr_ss.spef differs from its release" \
    tests/cases/released_sums_view_byte.sh signoff/released_layouts.sha256 scripts/layout_sums.py

expect settings_unset fail "settings: FLOW_SETTINGS is not set" \
    tests/cases/settings_missing.sh unset

expect settings_lacking_file fail "settings: no clock.tcl in build/check_cases/settings_lacking" \
    tests/cases/settings_missing.sh lacking

expect xcheck_no_design fail "xcheck: FAIL: no design description given" \
    tools/xcheck.sh

expect xcheck_tvalid_unreset fail "m_axis_tvalid unknown" \
    tools/xcheck.sh design.json 1 tests/cases/xcheck_tvalid_unreset.patch

expect xcheck_l1_tvalid_unreset fail "m_axis_tvalid unknown" \
    tools/xcheck.sh design_l1.json 1 tests/cases/xcheck_tvalid_unreset.patch

expect xcheck_eco2_held_unreset fail "sts_busy unknown" \
    tools/xcheck.sh design_eco2.json 1 tests/cases/xcheck_held_unreset.patch

expect scan_enable_held fail "flop SE pins are untimed at SS" \
    tests/cases/scan_enable_held.sh smr ss

expect scan_enable_miss_unlisted fail "1 scan_en checks miss at SS" \
    env CHECK_DB=build/smr/final.def CHECK_SPEF=build/smr/final.spef CHECK_CORNER=ss CHECK_NAME=smr \
    CHECK_PENDING=tests/cases/check_final/empty_pending CHECK_LOG=$log_dir/scan_enable_miss.run \
    scripts/run_check.sh scan_enable

expect scan_enable_miss_listed pass "1 scan_en checks miss at SS, listed as pending" \
    env CHECK_DB=build/smr/final.def CHECK_SPEF=build/smr/final.spef CHECK_CORNER=ss CHECK_NAME=smr \
    CHECK_LOG=$log_dir/scan_enable_listed.run scripts/run_check.sh scan_enable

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
    tests/cases/abstract_pin_in_notch.sh views/smr/smr.lef scripts/abstract_check.sh

expect abstract_late_output fail "output m_axis_tvalid clock to output is" \
    env CHECK_OUT=$log_dir/abstract_late_output \
    tests/cases/abstract_late_output.sh views/smr/smr_ss.lib scripts/abstract_check.sh

expect abstract_into_notch fail "neighbour: obstruction of u_smr (OVERLAP 10.032 97.782 98.782 185.532) overlaps u_neighbour by 1.000 by 87.750 um" \
    env CHECK_OUT=$log_dir/abstract_into_notch \
    tests/cases/abstract_into_notch.sh views/smr/smr.lef scripts/abstract_check.sh

expect abstract_l1_pin_north fail "pin scan_out[3] (M5 60.384 97.116 60.408 97.200) lies on the north edge, where smr_l1 has no pins" \
    env FLOW_SETTINGS=flow/smr_l1 FLOW_GRADE=smr_l1 CHECK_NAME=smr_l1 CHECK_STEPS=layout \
    CHECK_NETLIST=tests/cases/abstract_top_l1.v CHECK_OUT=$log_dir/abstract_l1_pin_north \
    tests/cases/abstract_l1_pin_north.sh build/smr_l1/views/smr_l1.lef scripts/abstract_check.sh

expect abstract_l1_into_west fail "overlaps u_west by 1.000 by 97.200 um" \
    env FLOW_SETTINGS=flow/smr_l1 FLOW_GRADE=smr_l1 CHECK_NAME=smr_l1 CHECK_STEPS=neighbour \
    CHECK_NETLIST=tests/cases/abstract_top_l1.v CHECK_OUT=$log_dir/abstract_l1_into_west \
    tests/cases/abstract_l1_into_west.sh build/smr_l1/views/smr_l1.lef scripts/abstract_check.sh

expect drc_windows_missing fail "drc_windows: FAIL: tests/cases/drc_windows_missing: 0 window files for 2 windows in the report" \
    scripts/drc_windows.py tests/cases/drc_windows_missing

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

expect vt_share_count_unparsed fail "SLVT count limit 'many' is not a whole number" \
    env CHECK_DB=tests/cases/small_block.def CHECK_SLVT_COUNT=many CHECK_LOG=$log_dir/vt_share_count_unparsed.run \
    scripts/run_check.sh vt_share

expect vt_share_l1_over fail "SLVT share 40.00% is over 25%" \
    env CHECK_DB=tests/cases/small_block.def CHECK_LOG=$log_dir/vt_share_l1.run \
    tests/cases/derivative_check.sh vt_share

expect loop_report_l1_no_loop fail "loop u_core.g_lane[0].u_lane.u_forward matches no L register" \
    env CHECK_DB=tests/cases/small_block.def CHECK_LOG=$log_dir/loop_report_l1.run \
    tests/cases/derivative_check.sh loop_report

expect clock_regions_l1_empty_quarter fail "clock_regions: FAIL: region ne has no registers" \
    env CHECK_DB=build/smr/final.def CHECK_CORNER=ss CHECK_LOG=$log_dir/clock_regions_l1.run \
    tests/cases/derivative_check.sh clock_regions

l1_placed=build/smr_l1/2_place.def
l1_figures=build/smr_l1/synth_figures.txt

expect floorplan_l1_island_removed fail "FAIL spares: 493 of 510 island cells" \
    tests/cases/check_floorplan_l1/run_case.sh island_removed $l1_placed $l1_figures

expect floorplan_l1_spare_renamed fail "spare_17_nand2_1 missing" \
    tests/cases/check_floorplan_l1/run_case.sh spare_renamed $l1_placed $l1_figures

expect floorplan_l1_pin_north fail "scan_out[3] on the north edge" \
    tests/cases/check_floorplan_l1/run_case.sh pin_north $l1_placed $l1_figures

expect floorplan_l1_macro_mirrored fail 'g_cost\[0\].u_buffer.u_macro MY, pins not west' \
    tests/cases/check_floorplan_l1/run_case.sh macro_mirrored $l1_placed $l1_figures

expect floorplan_l1_macro_off_grid fail 'g_down\[2\].u_buffer.u_macro at 25.434 10.800, off the macro grid' \
    tests/cases/check_floorplan_l1/run_case.sh macro_off_grid $l1_placed $l1_figures

expect floorplan_l1_die_widened fail "FAIL outline: die 121.176 by 97.200 um" \
    tests/cases/check_floorplan_l1/run_case.sh die_widened $l1_placed $l1_figures

expect scan_shift_other_top fail "top module 'smr_other' of build/check_cases/scan_small_other_top.v is neither smr nor smr_l1" \
    tests/cases/scan_other_top.sh tests/cases/scan_small.v tools/scan_shift.sh

expect scan_capture_other_top fail "top module smr_other is not one of smr, smr_l1" \
    tests/cases/scan_other_top.sh tests/cases/scan_capture_small.v tools/scan_capture.sh

expect placement_picture_unknown_master pass "placement_picture: FAIL: component spare_00_nand2_0 has unknown master NAND2x1_ASAP7_75t_R, in none of the LEFs" \
    tests/cases/placement_picture_bad_def.sh $l1_placed flow/smr_l1

expect scan_capture_l1_final_swapped fail "mismatches at the two exchanged flip-flops only" \
    tests/cases/scan_capture_swap.sh build/smr_l1/final.v tools/scan_capture.sh build/smr_l1/final.v 1

lefs=/opt/orfs/flow/platforms/asap7/lef
expect unit_size_one_register_short fail "unit_size: FAIL: totals 29087 cells and 6841 registers against 29087 and 6840" \
    scripts/unit_size.py build/smr_l1/synth.v tests/cases/unit_size_one_register_short.txt $log_dir/unit_size.txt \
    $lefs/asap7sc7p5t_28_L_1x_220121a.lef $lefs/asap7sc7p5t_28_SL_1x_220121a.lef $lefs/fakeregfile_128x64.lef

# the functional change smr_eco2: its lock-step run, its scan and floorplan
# checks on a change list, and its timing record
expect lockstep_hold_wait_8 pass "LOCKSTEP PASS: 12 of 12 scenarios, flushes in reset_5 2, reset_6 2, random_12 8" \
    env LOCKSTEP_OUT=$log_dir/lockstep tools/lockstep.sh tests/cases/lockstep_hold_wait_8.patch

expect lockstep_hold_wait_8_no_flush fail "reset_5: 2 flushes, none expected" \
    env LOCKSTEP_OUT=$log_dir/lockstep LOCKSTEP_FLUSHES=none tools/lockstep.sh tests/cases/lockstep_hold_wait_8.patch

expect lockstep_unreported_flush fail "reset_5: 205 cycles differ before any flush (m_axis_tdata,m_axis_tlast,m_axis_tvalid)" \
    env LOCKSTEP_OUT=$log_dir/lockstep tools/lockstep.sh tests/cases/lockstep_unreported_flush.patch

eco2_figures=build/smr/synth_figures.txt

expect eco2_floorplan_spare_stitched pass "check change_flop: pass, spare_36_sdff_0 on chain 8 at position 285 of 843" \
    tests/cases/eco2_case.sh tests/cases/eco2_spare_stitched.txt build/smr_eco1/final.def $eco2_figures

expect eco2_floorplan_spare_off_chain fail "FAIL change_flop: spare_36_sdff_0 on no chain" \
    tests/cases/eco2_case.sh tests/cases/eco2_spare_off_chain.txt build/smr_eco1/final.def $eco2_figures

expect eco2_scan_shift_spare_stitched pass "scan_shift: change flip-flop spare_36_sdff_0: chain 8, position 285" \
    tests/cases/eco2_case.sh tests/cases/eco2_spare_stitched.txt build/smr_eco1/final.v tools/scan_shift.sh

expect eco2_scan_shift_spare_off_chain fail "scan_shift: change flip-flop spare_36_sdff_0: on no chain" \
    tests/cases/eco2_case.sh tests/cases/eco2_spare_off_chain.txt build/smr_eco1/final.v tools/scan_shift.sh

expect eco2_scan_capture_spare_stitched pass "scan_capture: change flip-flop spare_36_sdff_0: chain 8, position 285 of 843" \
    tests/cases/eco2_case.sh tests/cases/eco2_spare_stitched.txt build/smr_eco1/final.v tools/scan_capture.sh

expect eco2_scan_capture_spare_off_chain fail "scan_capture: change flip-flop spare_36_sdff_0: on no chain" \
    tests/cases/eco2_case.sh tests/cases/eco2_spare_off_chain.txt build/smr_eco1/final.v tools/scan_capture.sh

expect eco2_change_timing_missing_cell fail "change_timing: FAIL: no cell eco2_missing_gate in the netlist" \
    env FLOW_SETTINGS=flow/smr FLOW_GRADE=smr CHECK_TOOL=$LAYOUT_TOOL FLOW_DB=build/smr_eco1/final.odb CHECK_SPEF=build/smr_eco1/final.spef \
    CHECK_CHANGES=tests/cases/eco2_timing_missing_cell.txt CHECK_REPORT=$log_dir/change_timing.txt \
    CHECK_LOG=$log_dir/change_timing.run scripts/run_check.sh change_timing

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
