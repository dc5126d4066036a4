# ----------------------------------------------------------------------------
# image.tcl : picture of a layout from its DEF
# ----------------------------------------------------------------------------

source flow/smr/setup.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# cells, macros and blockages, without wires
set hidden {Nets/Signal Nets/Power Nets/Ground Nets/Clock}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend hidden Layers/[$layer getName]
    }
}

set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $::env(FLOW_IMAGE)
