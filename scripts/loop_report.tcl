# ----------------------------------------------------------------------------
# loop_report.tcl : setup slack and SLVT share of the row-sweep loops
# ----------------------------------------------------------------------------
# CHECK_DB (placed or routed DEF, or .odb), CHECK_SPEF (optional), CHECK_REPORT

source flow/lib/settings.tcl
source [settings_file setup.tcl]

proc fail {message} {
    puts "loop_report: FAIL: $message"
    exit 1
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set db_file     [env_or CHECK_DB ""]
set spef_file   [env_or CHECK_SPEF ""]
set report_file [env_or CHECK_REPORT ""]
if {$db_file eq "" || ![file exists $db_file]} {
    fail "no database '$db_file' (set CHECK_DB)"
}

# ============================================================================
# Views and design at SS
# ============================================================================

foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
if {[file extension $db_file] eq ".odb"} {
    read_db $db_file
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $db_file
}

# ============================================================================
# Loop registers
# ============================================================================

# The engines are the smr_row_sweep instances, forward and backward in each
# lane. L is message, K is message_step, J is jump, and the first stage of
# the minimum tree between L and J is group_least.
set design_engines {
    smr {
        g_lane[0].u_lane.u_forward
        g_lane[0].u_lane.u_backward
        g_lane[1].u_lane.u_forward
        g_lane[1].u_lane.u_backward
    }
    smr_l1 {
        u_core.g_lane[0].u_lane.u_forward
        u_core.g_lane[0].u_lane.u_backward
    }
}
if {![dict exists $design_engines $design]} {
    fail "no row-sweep engines known for $design (set LOOP_ENGINES)"
}
set engines [env_or LOOP_ENGINES [dict get $design_engines $design]]
set group_tags {message L message_step K jump J group_least M}

set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] $cell
}

set loop_cells [dict create]
set engine_registers [dict create]
dict for {name cell} $registers {
    foreach engine $engines {
        if {[string first "$engine." $name] == 0} {
            dict lappend engine_registers $engine $cell
            set rest [string range $name [string length "$engine."] end]
            if {[regexp {^([a-z_]+)\[[0-9]+\]} $rest -> group] && [dict exists $group_tags $group]} {
                dict lappend loop_cells [list $engine [dict get $group_tags $group]] $cell
            }
        }
    }
}

foreach engine $engines {
    dict for {group tag} $group_tags {
        if {![dict exists $loop_cells [list $engine $tag]]} {
            fail "loop $engine matches no $tag register ($engine.$group\[*\])"
        }
    }
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

read_sdc $func_sdc
if {$spef_file ne ""} {
    if {![file exists $spef_file]} {
        fail "no parasitics file $spef_file"
    }
    read_spef $spef_file
    set parasitics "parasitics of [file tail $spef_file]"
} else {
    source $rc_script
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
}

# A clock port that drives a buffer or an inverter has a built tree.
set clock_mode ideal
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach pin [get_pins -quiet -of_objects [get_nets [$clock_net getName]]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set clock_mode propagated
    }
}
if {$clock_mode eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Paths
# ============================================================================

proc is_slvt {cell} {
    string match "*_SL" [get_property $cell ref_name]
}

# Worst setup path between two register sets: slack, and the cells from the
# launching register up to the capturing one, which is not counted.
proc worst_path {from to} {
    set ends [find_timing_paths -from $from -to $to -path_delay max \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return {}
    }
    set path_end [lindex $ends 0]
    set start [get_cells -of_objects [get_property $path_end startpoint]]
    set finish [get_cells -of_objects [get_property $path_end endpoint]]
    set start_name [get_full_name $start]
    set finish_name [get_full_name $finish]

    set seen [dict create]
    set launched 0
    foreach pin [lreverse [[$path_end path] pins]] {
        set cell [$pin instance]
        if {$cell eq "NULL" || $cell eq ""} {
            continue
        }
        set name [get_full_name $cell]
        if {$name eq $start_name} {
            set launched 1
        }
        if {$launched && $name ne $finish_name} {
            dict set seen $name $cell
        }
    }
    set slvt 0
    foreach cell [dict values $seen] {
        incr slvt [is_slvt $cell]
    }
    return [list [get_property $path_end slack] [dict size $seen] $slvt]
}

# Cells of an engine: its registers and the logic in the fan-in of their
# data pins, back to the nearest register or port.
proc engine_cells {engine_registers registers} {
    set cells [dict create]
    set data_pins {}
    foreach cell $engine_registers {
        dict set cells [get_full_name $cell] $cell
        set pin [$cell find_pin D]
        if {$pin ne "NULL" && $pin ne ""} {
            lappend data_pins $pin
        }
    }
    if {[llength $data_pins] > 0} {
        foreach cell [get_fanin -to $data_pins -flat -only_cells] {
            set name [get_full_name $cell]
            if {![dict exists $registers $name] && ![get_property $cell is_macro]} {
                dict set cells $name $cell
            }
        }
    }
    return [dict values $cells]
}

set rows {}
foreach engine $engines {
    foreach tag {L K J M} {
        set $tag [dict get $loop_cells [list $engine $tag]]
    }

    set loop [worst_path [concat $L $K $J] [concat $L $K]]
    if {$loop eq {}} {
        fail "loop $engine has no timed path between its registers"
    }
    set tree_first [worst_path $L $M]
    set tree_second [worst_path $M $J]
    if {$tree_first eq {} || $tree_second eq {}} {
        fail "loop $engine has no timed path through its minimum tree"
    }
    set tree_slack [expr {min([lindex $tree_first 0], [lindex $tree_second 0])}]

    set cells [engine_cells [dict get $engine_registers $engine] $registers]
    set slvt 0
    foreach cell $cells {
        incr slvt [is_slvt $cell]
    }
    lassign $loop slack path_cells path_slvt
    lappend rows [list $engine [llength $L] [llength $K] [llength $J] $slack $path_cells \
        $path_slvt $tree_slack [llength $cells] [expr {100.0 * $slvt / [llength $cells]}]]
}

# ============================================================================
# Table
# ============================================================================

set lines {}
lappend lines "loop report: SS, functional constraints, $parasitics, $clock_mode clocks"
lappend lines "database: $db_file"
lappend lines "slack_ps: worst setup slack from L, K and J to L and K"
lappend lines "path_cells: cells on that path from the launching register, capture excluded"
lappend lines "tree_ps: worst setup slack from L to the minimum tree and on to J"
lappend lines "engine_cells: registers of the engine and the logic in their data fan-in"
lappend lines ""
set name_width [tcl::mathfunc::max 28 {*}[lmap engine $engines {expr {[string length $engine] + 1}}]]
lappend lines [format "%-*s %4s %4s %4s %9s %10s %9s %8s %12s %11s" \
    $name_width loop L K J slack_ps path_cells path_slvt tree_ps engine_cells engine_slvt]
foreach row $rows {
    lassign $row engine L K J slack path_cells path_slvt tree_slack cells share
    lappend lines [format "%-*s %4d %4d %4d %9.1f %10d %9d %8.1f %12d %10.1f%%" \
        $name_width $engine $L $K $J $slack $path_cells $path_slvt $tree_slack $cells $share]
}
lappend lines ""
lappend lines "loop_report: PASS ([llength $rows] loops)"

set text [join $lines "\n"]
puts $text
if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set channel [open $report_file w]
    puts $channel $text
    close $channel
}
