# ----------------------------------------------------------------------------
# floorplan.tcl : floorplan, scan flip-flops and power grid stage
# ----------------------------------------------------------------------------

source flow/lib/load.tcl

source flow/smr/floorplan.tcl
source flow/lib/scan_swap.tcl
source flow/smr/spares.tcl
source flow/smr/pdn.tcl

# ============================================================================
# Results
# ============================================================================

report_design_area
write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
