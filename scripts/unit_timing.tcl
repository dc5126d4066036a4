# ----------------------------------------------------------------------------
# unit_timing.tcl : setup slack at SS by unit and path group
# ----------------------------------------------------------------------------
# CHECK_DB (netlist, placed or routed DEF, or .odb), CHECK_SPEF (optional),
# CHECK_REPORT

source flow/lib/settings.tcl
source [settings_file setup.tcl]

proc fail {message} {
    puts "unit_timing: FAIL: $message"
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
    if {[file extension $db_file] eq ".v"} {
        read_verilog $db_file
        link_design $design
    } else {
        read_def $db_file
    }
}

# A clock port that drives a buffer or an inverter has a built tree.
set placed [expr {[file extension $db_file] ne ".v"}]
set clock_mode ideal
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach pin [get_pins -quiet -of_objects [get_nets [$clock_net getName]]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set clock_mode propagated
    }
}
if {$clock_mode eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $func_sdc
if {$clock_mode eq "propagated"} {
    set_propagated_clock [all_clocks]
}

if {$spef_file ne ""} {
    if {![file exists $spef_file]} {
        fail "no parasitics file $spef_file"
    }
    read_spef $spef_file
    set parasitics "parasitics of [file tail $spef_file]"
} elseif {$placed} {
    source $rc_script
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
} else {
    set parasitics "no wires (netlist)"
}

set period [get_property [get_clocks clk] period]

# ============================================================================
# Groups
# ============================================================================

# Ports first, then SRAM pins, then the unit of the capturing register. In
# the row sweeps, L (message) and K (message_step) close the loop, while
# group_least and J (jump) are the two stages of the minimum tree.
set groups {
    loops          "row-sweep loops, to L and K"
    minimum_trees  "minimum trees, to group_least and J"
    row_sweeps     "other row-sweep registers"
    downward       "downward engines"
    belief         "belief units"
    input          "input slice"
    sequencer      "sequencer"
    output         "output slice"
    buffers        "SRAM wrapper registers"
    sram           "SRAM pins, to and from"
    ports          "ports, in and out"
    other          "other registers"
}

proc unit_of {start end} {
    if {[$start is_top_level_port] || [$end is_top_level_port]} {
        return ports
    }
    foreach pin [list $start $end] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::macro_master} {
            return sram
        }
    }
    set name [get_full_name [get_cells -of_objects $end]]
    switch -regexp -matchvar match -- $name {
        {u_(forward|backward)\.(message|message_step)\[} { return loops }
        {u_(forward|backward)\.(group_least|jump)\[}     { return minimum_trees }
        {u_(forward|backward)\.}                         { return row_sweeps }
        {u_down\.}                                       { return downward }
        {u_belief\.}                                     { return belief }
        {u_buffer\.}                                     { return buffers }
        {^u_input\.}                                     { return input }
        {^u_sequencer\.}                                 { return sequencer }
        {^u_output\.}                                    { return output }
    }
    return other
}

# ============================================================================
# Endpoints
# ============================================================================

set stats [dict create]
foreach {group label} $groups {
    dict set stats $group [dict create endpoints 0 failing 0 worst inf tns 0.0 path {}]
}

set path_ends [find_timing_paths -path_delay max -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $path_ends] == 0} {
    fail "no timed setup path"
}
foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
        fail "unparsed slack '$slack'"
    }
    set slack [expr {$slack}]
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    set group [unit_of $start $end]
    dict with stats $group {
        incr endpoints
        if {$slack < 0} {
            incr failing
            set tns [expr {$tns + $slack}]
        }
        if {$worst eq "inf" || $slack < $worst} {
            set worst $slack
            set path "[get_full_name $start] -> [get_full_name $end]"
        }
    }
}

# ============================================================================
# Table
# ============================================================================

set lines {}
lappend lines "unit timing: setup at SS, functional constraints of $grade ($func_sdc, period $period ps)"
lappend lines "database: $db_file, $parasitics, $clock_mode clocks"
lappend lines "endpoints: timed endpoints whose worst path ends in the group; failing: those with negative slack"
lappend lines ""
lappend lines [format "%-14s %-38s %9s %8s %9s %10s" group what endpoints failing worst_ps tns_ps]
set total_failing 0
set total_tns 0.0
set total_endpoints 0
foreach {group label} $groups {
    dict with stats $group {
        if {$endpoints == 0} {
            lappend lines [format "%-14s %-38s %9d %8s %9s %10s" $group $label 0 - - -]
            continue
        }
        lappend lines [format "%-14s %-38s %9d %8d %9.1f %10.1f" $group $label $endpoints $failing $worst $tns]
        incr total_failing $failing
        incr total_endpoints $endpoints
        set total_tns [expr {$total_tns + $tns}]
    }
}
lappend lines [format "%-14s %-38s %9d %8d %9.1f %10.1f" all "every timed endpoint" \
    $total_endpoints $total_failing [get_property [lindex $path_ends 0] slack] $total_tns]
lappend lines ""
lappend lines "worst path of each group:"
foreach {group label} $groups {
    if {[dict get $stats $group endpoints] > 0} {
        lappend lines [format "  %-14s %s" $group [dict get $stats $group path]]
    }
}

# The handshake inputs steer many registers each: the output FIFO and the
# step enable (m_axis_tready), the input skid buffer (s_axis_tvalid).
lappend lines ""
lappend lines "handshake inputs:"
foreach port {m_axis_tready s_axis_tvalid} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay max -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        fail "no timed path from $port"
    }
    set failing 0
    foreach path_end $ends {
        if {[get_property $path_end slack] < 0} {
            incr failing
        }
    }
    lappend lines [format "  %-14s %5d endpoints, %4d failing, worst %7.1f ps to %s" $port [llength $ends] \
        $failing [get_property [lindex $ends 0] slack] [get_full_name [get_property [lindex $ends 0] endpoint]]]
}
lappend lines ""
lappend lines "unit_timing: PASS ([llength $path_ends] endpoints)"

set text [join $lines "\n"]
puts $text
if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set channel [open $report_file w]
    puts $channel $text
    close $channel
}
