# ----------------------------------------------------------------------------
# edit_def.tcl : copy of a layout with one case's edit applied
# ----------------------------------------------------------------------------

source flow/lib/settings.tcl
source [settings_file setup.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)
source $::env(FLOW_EDIT)
write_def $::env(FLOW_EDITED)
