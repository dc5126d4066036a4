# ----------------------------------------------------------------------------
# settings.tcl : the design's settings folder, passed by make
# ----------------------------------------------------------------------------

# make passes the folder (flow/smr, flow/smr_l1) as FLOW_SETTINGS. There is
# no default, so that a script run outside make never reads another design's
# settings.
proc settings_file {name} {
    if {![info exists ::env(FLOW_SETTINGS)] || $::env(FLOW_SETTINGS) eq ""} {
        error "settings: FLOW_SETTINGS is not set, make passes the design's settings folder"
    }
    set folder $::env(FLOW_SETTINGS)
    if {![file isdirectory $folder]} {
        error "settings: no folder $folder"
    }
    set path [file join $folder $name]
    if {![file isfile $path]} {
        error "settings: no $name in $folder"
    }
    return $path
}
