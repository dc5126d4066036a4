# ----------------------------------------------------------------------------
# final.tcl : fill, checks, extracted timing and final views
# ----------------------------------------------------------------------------

source flow/lib/load.tcl

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement

# ============================================================================
# Checks
# ============================================================================

check_antennas
drt::check_drc -output_file $::env(FLOW_OUT)_drc.rpt

# ============================================================================
# Results
# ============================================================================

# Written ahead of extraction, which drops the router's patches.
write_db      $::env(FLOW_OUT).odb
write_def     $::env(FLOW_OUT).def
write_verilog -remove_cells $fill_cells $::env(FLOW_OUT).v

# ============================================================================
# Timing at SS and FF on extracted wires
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_OUT).spef

# one rule set for both corners, as the kit has no other
read_spef -corner ss $::env(FLOW_OUT).spef
read_spef -corner ff $::env(FLOW_OUT).spef

report_checks -path_delay max -corner ss -fields {slew capacitance fanout} -digits 1 \
    > $::env(FLOW_OUT)_setup.rpt
report_checks -path_delay min -corner ff -fields {slew capacitance fanout} -digits 1 \
    > $::env(FLOW_OUT)_hold.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
