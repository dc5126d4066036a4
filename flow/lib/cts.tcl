# ----------------------------------------------------------------------------
# cts.tcl : clock tree stage, with repair at SS and FF
# ----------------------------------------------------------------------------

source flow/lib/load.tcl
source [settings_file clock.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's clock wire value is about 2.7 times that of M5, on which
# the trunks are routed.
set_wire_rc -clock -layer $clock_wire_layer

# ============================================================================
# Trunk and tree
# ============================================================================

set detached [detach_sram_clocks $macro_master]
set spare_gates [detach_spare_gates]
place_clock_gates
lassign [clone_sram_gates $detached] sram_gates sram_buffers
lassign [build_clock_trunk $clock_port $sram_gates] region_nets trunk_cells
lappend trunk_cells {*}[lmap gate $sram_gates {$gate getName}] {*}$sram_buffers
detailed_placement
set_dont_touch [get_cells $trunk_cells]

# Gated trees first, so that the region trees see the delay behind the gates
clock_tree_synthesis -clk_nets [clock_gate_nets] \
    -root_buf $clock_root_cell -buf_list $clock_cells -max_skew $clock_max_skew
merge_tree_roots [clock_gate_nets]
clock_cells_onto_straps
clock_tree_synthesis -clk_nets $region_nets \
    -root_buf $clock_root_cell -buf_list $clock_cells -max_skew $clock_max_skew
merge_tree_roots $region_nets
clock_cells_onto_straps
hook_spare_gates $spare_gates $region_nets
lappend trunk_cells {*}[hook_sram_gates]
set_propagated_clock [all_clocks]
global_connect

estimate_parasitics -placement
lappend trunk_cells {*}[balance_clock_regions $region_nets]
protect_trunk_nets
set_dont_touch [get_cells $trunk_cells]
spare_arrivals

source flow/lib/scan_reorder.tcl

# Port budgets follow the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $func_sdc

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use $hold_cells
repair_timing -hold  -hold_margin  $cts_hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

# ============================================================================
# Timing at SS and FF
# ============================================================================

estimate_parasitics -placement

report_clock_skew -setup -corner ss
report_clock_skew -hold  -corner ff
report_checks -path_delay max -corner ss -fields {slew capacitance fanout} -digits 1 \
    > $::env(FLOW_OUT)_setup.rpt
report_checks -path_delay min -corner ff -fields {slew capacitance fanout} -digits 1 \
    > $::env(FLOW_OUT)_hold.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area

# ============================================================================
# Results
# ============================================================================

write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
