# ----------------------------------------------------------------------------
# load.tcl : read settings, views and constraints
# ----------------------------------------------------------------------------

source flow/lib/settings.tcl
source [settings_file setup.tcl]

# a development run beside others may pin a smaller count
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

# ============================================================================
# Views
# ============================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# SS for setup and FF for hold. The macro has one typical view, which both
# corners take. Its Liberty goes last, so the session keeps the cells' ps and fF.
define_corners ss ff
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner ss $lib
}
foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner ff $lib
}

# ============================================================================
# Design
# ============================================================================

if {[info exists ::env(FLOW_NETLIST)]} {
    read_verilog $::env(FLOW_NETLIST)
    link_design $design
} else {
    read_db $::env(FLOW_DB)
}

read_sdc $func_sdc
set_dont_use $dont_use

# ============================================================================
# Wire values
# ============================================================================

source $rc_script

# The platform leaves M8 and M9 without resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
