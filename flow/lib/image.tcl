# ----------------------------------------------------------------------------
# image.tcl : picture of a layout from its DEF
# ----------------------------------------------------------------------------

source flow/lib/settings.tcl
source [settings_file setup.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cells, macros and blockages, without wires, unless FLOW_IMAGE_WIRES is set.
# The routed picture leaves out the supply mesh, which would cover the rest.
set wires [expr {[info exists ::env(FLOW_IMAGE_WIRES)] && $::env(FLOW_IMAGE_WIRES)}]
# Vias and the layers below M6 are left out of it too, to keep the file small.
set hidden {Nets/Power Nets/Ground}
if {$wires} { lappend hidden Instances/Physical/* }
foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if {!$wires || [$layer getType] eq "CUT" || $name in {M1 M2 M3 M4 M5}} {
        if {[$layer getType] in {ROUTING CUT}} {
            lappend hidden Layers/$name
        }
    }
}
if {!$wires} {
    lappend hidden Nets/Signal Nets/Clock
}
set width [expr {[info exists ::env(FLOW_IMAGE_WIDTH)] ? $::env(FLOW_IMAGE_WIDTH) : 1600}]

set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width $width {*}$options $::env(FLOW_IMAGE)
