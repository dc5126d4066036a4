# ----------------------------------------------------------------------------
# global_route_trial.tcl : global route of a placed trial, congestion only
# ----------------------------------------------------------------------------
# CHECK_DB (placed .odb), CHECK_REPORT (congestion report)

source flow/lib/settings.tcl
source [settings_file setup.tcl]

proc fail {message} {
    puts "global_route_trial: FAIL: $message"
    exit 1
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    fail "no database (set CHECK_DB)"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(CHECK_DB)
source $rc_script

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
if {[catch {global_route -congestion_report_file $::env(CHECK_REPORT) \
        -congestion_iterations $route_congestion_iterations -allow_congestion -verbose} message]} {
    fail $message
}
puts "global_route_trial: PASS"
