# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of the block at SS
# ----------------------------------------------------------------------------
# gatesyn tools/synth.tcl OUT_DIR RTL_FILES..

lassign $argv out_dir
set rtl_files [lrange $argv 1 end]
source flow/lib/settings.tcl
source [settings_file setup.tcl]
set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

# The macro's Liberty goes last: the first file sets the time unit (ps).
read_liberty {*}$slow_libs
read_liberty {*}$macro_libs
set_dont_use $dont_use

read_lef $tech_lef
read_lef {*}$cell_lefs
read_lef {*}$macro_lefs
source $rc_script

# ============================================================================
# Design rules
# ============================================================================

# Registers keep their names and stay where they are constant or equal from
# reset on, as the netlist check against the RTL pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Read and constrain
# ============================================================================

read_rtl -top $design {*}$rtl_files
read_sdc -read_dir /opt/signoff $func_sdc

# ============================================================================
# Build
# ============================================================================

synthesize
report_results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v

# ============================================================================
# Figures
# ============================================================================

# Counts and areas by kind from the cell usage report: macros, registers,
# clock gates and the SLVT share of the standard cells.
set figures {cells 0 macros 0 logic_cells 0 registers 0 clock_gates 0 slvt_cells 0 cell_area_um2 0 macro_area_um2 0}
set usage [open $out_dir/synth_cells.txt]
foreach line [split [read $usage] \n] {
    lassign $line count area cell
    if {[llength $line] != 3 || ![string is double -strict $area] || $cell eq "cells"} continue
    if {$cell eq $macro_master} {
        dict incr figures macros $count
        dict set figures macro_area_um2 [expr {[dict get $figures macro_area_um2] + $area}]
        continue
    }
    dict incr figures logic_cells $count
    dict set figures cell_area_um2 [expr {[dict get $figures cell_area_um2] + $area}]
    if {[regexp {^(DFF|SDF)} $cell]} { dict incr figures registers $count }
    if {[regexp {^ICG} $cell]}       { dict incr figures clock_gates $count }
    if {[regexp {_SL$} $cell]}       { dict incr figures slvt_cells $count }
}
close $usage
dict set figures cells [expr {[dict get $figures logic_cells] + [dict get $figures macros]}]
dict set figures slvt_share [format %.4f [expr {double([dict get $figures slvt_cells]) / [dict get $figures logic_cells]}]]
foreach name {cell_area_um2 macro_area_um2} {
    dict set figures $name [format %.1f [dict get $figures $name]]
}

set record [open $out_dir/synth_figures.txt w]
dict for {name value} $figures {
    puts $record [format "%-16s %s" $name $value]
}
close $record
