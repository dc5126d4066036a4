# ----------------------------------------------------------------------------
# eqcheck_synth.tcl : synthesis with inner stages kept for eqcheck
# ----------------------------------------------------------------------------
# gatesyn tools/eqcheck_synth.tcl STAGES_DIR OUT_DIR RTL_FILES..

# The flow's script runs unchanged, so the netlist is the one that the flow
# builds. Only its synthesize call gains -stages, whose files guide eqcheck.
set stages_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain {*}$args -stages $::stages_dir
}

source $::env(EQCHECK_SYNTH)
