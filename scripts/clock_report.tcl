# ----------------------------------------------------------------------------
# clock_report.tcl : clock insertion delay and skew at SS, TT and FF
# ----------------------------------------------------------------------------
# CHECK_DB (after the clock tree), CHECK_SPEF or CHECK_SPEF_SS/_TT/_FF, CHECK_REPORT

source flow/lib/settings.tcl
source [settings_file setup.tcl]

proc fail {message} {
    puts "clock_report: FAIL: $message"
    exit 1
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set db_file [env_or CHECK_DB ""]
set report_file [env_or CHECK_REPORT ""]
if {$db_file eq "" || ![file exists $db_file]} {
    fail "no database '$db_file' (set CHECK_DB)"
}

# ============================================================================
# Corners
# ============================================================================

# The cell libraries of TT and FF sit beside those of SS. The SRAM has a
# typical view only, which every corner takes.
set corners {ss tt ff}
set corner_libs [dict create]
foreach corner $corners {
    set libs {}
    foreach lib $slow_libs {
        set name [string map [list _SS_ _[string toupper $corner]_] $lib]
        if {![file exists $name]} {
            fail "no $corner library $name"
        }
        lappend libs $name
    }
    dict set corner_libs $corner [concat $libs $macro_libs]
}

define_corners {*}$corners
dict for {corner libs} $corner_libs {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}

# ============================================================================
# Design
# ============================================================================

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
# Clock tree
# ============================================================================

# Walk from the clock port through buffers, inverters and clock gates. A
# clock port that reaches its sinks with no buffer has no tree.
set port [[ord::get_db_block] findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no clock port clk"
}
set buffers 0
set gates 0
set sinks 0
set spare_gates 0
set spare_sinks 0
set nets [list [get_nets [[$port getNet] getName]]]
set visited [dict create]
while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [$pin instance]
        set name [get_full_name $cell]
        if {[dict exists $visited $name]} {
            continue
        }
        dict set visited $name 1
        set master [get_property $cell ref_name]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            incr buffers
        } elseif {[string match ICG* $master]} {
            incr gates
            if {[string match spare_* $name]} { incr spare_gates }
        } else {
            incr sinks
            if {[string match spare_* $name]} { incr spare_sinks }
            continue
        }
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set next [$out net]
            if {$next ne "NULL" && $next ne ""} {
                lappend nets $next
            }
        }
    }
}
if {$sinks == 0} {
    fail "the clock port reaches no sink"
}
if {$buffers == 0} {
    fail "no clock tree: clk reaches $sinks sinks through $gates clock gates and no buffer"
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

read_sdc $func_sdc
set_propagated_clock [all_clocks]

set parasitics {}
foreach corner $corners {
    set spef [env_or CHECK_SPEF_[string toupper $corner] [env_or CHECK_SPEF ""]]
    if {$spef ne ""} {
        if {![file exists $spef]} {
            fail "no parasitics file $spef"
        }
        read_spef -corner $corner $spef
        dict set parasitics $corner [file tail $spef]
    }
}
if {[dict size $parasitics] == 0} {
    source $rc_script
    estimate_parasitics -placement
    set parasitics_text "parasitics estimated from placement"
} elseif {[dict size $parasitics] == [llength $corners]} {
    set parasitics_text "parasitics of [join [dict values $parasitics] {, }]"
} else {
    fail "parasitics for [dict keys $parasitics] only"
}

# ============================================================================
# Latency and skew
# ============================================================================

set number {(-?[0-9]+\.[0-9]+)}

# Text of a report command, which must not fail
proc captured {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$status} {
        fail "[lindex $command 0]: $message"
    }
    return $text
}

# Rise latency and global skew from report_clock_latency. Every line of the
# report must be one of the known forms.
proc clock_latency {corner} {
    global number
    set text [captured [list report_clock_latency -clocks clk -scenes $corner -digits 2]]
    set found [dict create]
    set edge ""
    set network {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""
                || [regexp {^Clock clk$} $line]
                || [regexp {^\s+min\s+max$} $line]
                || [regexp {^-+$} $line]} {
            continue
        } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            set edge $from
            set network {}
        } elseif {[regexp "^\\s*$number\\s+$number source latency$" $line -> low high]} {
            dict set found $edge source [list $low $high]
        } elseif {[regexp "^\\s*$number\\s+network latency (\\S+)$" $line -> value pin]} {
            lappend network $value $pin
            dict set found $edge network $network
        } elseif {[regexp "^\\s*$number\\s+$number latency$" $line -> low high]} {
            dict set found $edge latency [list $low $high]
        } elseif {[regexp "^\\s*$number skew$" $line -> value]} {
            dict set found $edge skew $value
        } else {
            fail "report_clock_latency at $corner, unparsed line: $line"
        }
    }
    foreach key {source network latency skew} {
        if {![dict exists $found rise $key]} {
            fail "report_clock_latency at $corner gives no rise $key"
        }
    }
    if {[llength [dict get $found rise network]] != 4} {
        fail "report_clock_latency at $corner gives no earliest and latest sink"
    }
    return [dict get $found rise]
}

# Worst pair of launch and capture registers from report_clock_skew, with
# the uncertainty taken out so that the figure is the tree's own.
proc pair_skew {corner check} {
    global number
    set text [captured [list report_clock_skew -$check -scenes $corner -digits 2]]
    set found [dict create]
    foreach line [split $text \n] {
        if {[string trim $line] eq ""
                || [regexp {^Clock clk$} $line]
                || [regexp {^-+$} $line]} {
            continue
        } elseif {[regexp "^\\s*$number source latency (\\S+) \[\\^v\]$" $line -> value pin]} {
            dict set found source $value
            dict set found launch $pin
        } elseif {[regexp "^\\s*$number target latency (\\S+) \[\\^v\]$" $line -> value pin]} {
            dict set found target $value
            dict set found capture $pin
        } elseif {[regexp "^\\s*$number clock uncertainty$" $line -> value]} {
            dict set found uncertainty $value
        } elseif {[regexp "^\\s*$number CRPR$" $line -> value]} {
            dict set found crpr $value
        } elseif {[regexp "^\\s*$number $check skew$" $line -> value]} {
            dict set found skew $value
        } else {
            fail "report_clock_skew -$check at $corner, unparsed line: $line"
        }
    }
    foreach key {source target skew} {
        if {![dict exists $found $key]} {
            fail "report_clock_skew -$check at $corner gives no $key"
        }
    }
    foreach key {uncertainty crpr} {
        if {![dict exists $found $key]} {
            dict set found $key 0.0
        }
    }
    set tree [expr {[dict get $found skew] - [dict get $found uncertainty]}]
    dict set found tree $tree
    set total [expr {[dict get $found source] + [dict get $found target] + [dict get $found crpr]}]
    if {abs($total - $tree) > 0.02} {
        fail "report_clock_skew -$check at $corner does not add up: $total against $tree"
    }
    return $found
}

set rows {}
foreach corner $corners {
    set latency [clock_latency $corner]
    set setup [pair_skew $corner setup]
    set hold [pair_skew $corner hold]
    lassign [dict get $latency latency] earliest latest
    lassign [dict get $latency network] - first_pin - last_pin
    lappend rows [list $corner $earliest $latest [dict get $latency skew] \
        [dict get $setup tree] [dict get $hold tree] $first_pin $last_pin]
}

# ============================================================================
# Table
# ============================================================================

set lines {}
lappend lines "clock report: clk, functional constraints with their derates, $parasitics_text"
lappend lines "database: $db_file"
lappend lines "tree: $buffers buffers and inverters, $gates clock gates, $sinks sinks"
lappend lines "spares: $spare_gates spare gates on the leaves, with $spare_sinks spare flip-flops behind them (enable tied low)"
lappend lines "latency: rise at the sinks from the clock port, earliest (early) and latest (late)"
lappend lines "global_skew: latest less earliest; setup and hold skew: worst register pair, less uncertainty"
lappend lines ""
lappend lines [format "%-6s %12s %12s %12s %11s %11s" corner earliest_ps latest_ps global_skew setup_skew hold_skew]
foreach row $rows {
    lassign $row corner earliest latest skew setup hold
    lappend lines [format "%-6s %12.2f %12.2f %12.2f %11.2f %11.2f" $corner $earliest $latest $skew $setup $hold]
}
lappend lines ""
foreach row $rows {
    lassign $row corner - - - - - first_pin last_pin
    lappend lines "$corner: earliest $first_pin, latest $last_pin"
}
lappend lines ""
lappend lines "clock_report: PASS ([llength $rows] corners)"

set text [join $lines "\n"]
puts $text
if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set channel [open $report_file w]
    puts $channel $text
    close $channel
}
