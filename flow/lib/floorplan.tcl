# ----------------------------------------------------------------------------
# floorplan.tcl : floorplan, scan flip-flops and power grid stage
# ----------------------------------------------------------------------------

source flow/lib/load.tcl

source [settings_file floorplan.tcl]
source flow/lib/scan_swap.tcl
source [settings_file spares.tcl]
source [settings_file pdn.tcl]

# ============================================================================
# Results
# ============================================================================

report_design_area
write_db  $::env(FLOW_OUT).odb
write_def $::env(FLOW_OUT).def
