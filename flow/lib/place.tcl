# ----------------------------------------------------------------------------
# place.tcl : placement stage, with scan stitching
# ----------------------------------------------------------------------------

source flow/lib/load.tcl
set_routing_layers -signal $signal_layers

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $place_density -random_seed $place_seed

source flow/lib/scan_stitch.tcl

# Tied SRAM pins (write masks, unused data bits) get a tie cell each, beside
# the pin, in place of one tie cell wired across the block.
repair_tie_fanout
global_connect

# ============================================================================
# Repair and legalization
# ============================================================================

# Every port that switches gets its own buffer, which later repairs keep.
buffer_ports -inputs -outputs

estimate_parasitics -placement

# scan_en is held by case analysis in this mode, and still needs its tree.
repair_design -case_ports
detailed_placement

# Setup repair may take SLVT cells, whose share the floorplan check holds
# to 25%. The margin covers what routing adds to the wires.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement

# ============================================================================
# Timing at SS
# ============================================================================

estimate_parasitics -placement

set srams [get_cells -hierarchical -filter "ref_name == $macro_master"]
group_path -name input     -from [all_inputs -no_clocks]
group_path -name output    -to   [all_outputs]
group_path -name to_sram   -to   $srams
group_path -name from_sram -from $srams

report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1 \
    > $::env(FLOW_OUT)_setup.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area

# ============================================================================
# Results
# ============================================================================

write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
