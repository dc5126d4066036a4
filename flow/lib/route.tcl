# ----------------------------------------------------------------------------
# route.tcl : global route, antenna check and detailed route stage
# ----------------------------------------------------------------------------

source flow/lib/load.tcl
source [settings_file clock.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Global route
# ============================================================================

set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $::env(FLOW_OUT)_congestion.rpt \
    -congestion_iterations $route_congestion_iterations -allow_congestion -verbose

# repair on the global routes, which the router then updates in place
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold  -hold_margin  $route_hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT)_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# ============================================================================
# Antennas
# ============================================================================

# The technology LEF has no antenna rules and the library no diode, so the
# check runs for the record and finds nothing to repair.
check_antennas

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $::env(FLOW_OUT)_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1

# ============================================================================
# Results
# ============================================================================

write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
