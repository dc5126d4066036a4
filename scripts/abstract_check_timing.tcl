# ----------------------------------------------------------------------------
# abstract_check_timing.tcl : port arcs of one Liberty view against budgets
# ----------------------------------------------------------------------------
# Sourced by abstract_check.tcl, with the abstract and the test netlist loaded.

# ============================================================================
# Liberty view of one corner, alone
# ============================================================================

set sdc_file [need_file [env_or CHECK_SDC ""]]

set corner_conditions {ss {0.63 100} ff {0.77 0}}
set channel [open $lib_file]
set lib_text [read $channel 100000]
close $channel
foreach {key expected} [list nom_voltage [lindex [dict get $corner_conditions $step] 0] \
                             nom_temperature [lindex [dict get $corner_conditions $step] 1]] {
    if {![regexp "\n *$key *: *(\[-0-9.\]+) *;" $lib_text -> value] || $value != $expected} {
        problem "$lib_file gives no $key of $expected for [string toupper $step]"
    }
}

set cell [get_lib_cells -quiet */$design]
if {[llength $cell] != 1} {
    fail "$lib_file holds no cell $design"
}
set cell [lindex $cell 0]
foreach port $ports {
    if {[$cell find_liberty_port $port] eq "NULL"} {
        problem "port $port is missing from the Liberty view"
    }
}

# ============================================================================
# Budgets from the integration SDC of the same corner
# ============================================================================

# Every line must take one of these forms. Derates are left out, because the
# arcs are held to the budgets as the view gives them.
set period ""
set uncertainty [dict create]
set held {}
set delays [dict create]
set derates 0
set number {(-?[0-9]+(?:\.[0-9]+)?)}
set objects {(\[(?:get_ports [^\]]+|get_ports \{[^\}]*\}|all_inputs|all_outputs)\])}

set channel [open $sdc_file]
set line_number 0
while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    } elseif {[regexp "^create_clock -name clk -period $number \\\[get_ports clk\\\]\$" $line -> period]} {
        eval $line
    } elseif {[regexp "^set_clock_uncertainty -(setup|hold) $number \\\[get_clocks clk\\\]\$" $line -> kind value]} {
        dict set uncertainty $kind $value
    } elseif {[regexp "^set_case_analysis (\[01\]) $objects\$" $line -> value target]} {
        eval $line
        foreach port [subst $target] {
            lappend held [get_full_name $port]
        }
    } elseif {[regexp {^set_timing_derate -(early|late) [0-9.]+ -(cell|net)_delay( \[get_lib_cells [^\]]+\])?$} $line]} {
        incr derates
    } elseif {[regexp "^set_load $number $objects\$" $line]} {
        eval $line
    } elseif {[regexp "^set_(input|output)_delay -clock clk -(max|min) $number $objects\$" $line -> direction bound value target]} {
        foreach port [subst $target] {
            dict set delays [get_full_name $port] $direction$bound $value
        }
    } else {
        close $channel
        fail "$sdc_file line $line_number, unparsed: $line"
    }
}
close $channel
if {$period eq "" || ![dict exists $uncertainty setup] || ![dict exists $uncertainty hold]} {
    fail "$sdc_file gives no clk period and uncertainties"
}
set setup_uncertainty [dict get $uncertainty setup]
set hold_uncertainty  [dict get $uncertainty hold]

# The arcs are read at a 20 ps transition on every input, clk included,
# and at the SDC's output load. The clock is propagated, so the tables give
# the arcs without the ideal-clock shift of the macro's tree delay.
set transition 20
set_input_transition $transition [all_inputs]
set_propagated_clock [all_clocks]

# ============================================================================
# Arcs of every port
# ============================================================================

# m_axis_tdata bits 16k+12 to 16k+15 are zero by Noakhali-SMR Interface,
# section 2, so they are driven by tie cells and have no arc.
set constant_outputs {}
foreach lane {0 1} {
    foreach bit {12 13 14 15} {
        lappend constant_outputs "m_axis_tdata\[[expr {16 * $lane + $bit}]\]"
    }
}

# {role {min max}} of the timer's edges from clk to one pin of the macro
proc arcs {port} {
    sta::redirect_string_begin
    set status [catch {report_edges -from [get_pins u_smr/clk] -to [get_pins "u_smr/$port"]} message]
    set text [sta::redirect_string_end]
    if {$status} {
        fail "report_edges to $port: $message"
    }
    set found [dict create]
    set role ""
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} {
            continue
        } elseif {[regexp {^clk -> (\S+) (.+)$} $line -> pin role]} {
            if {$pin ne $port} {
                fail "report_edges to $port names $pin"
            }
        } elseif {$role ne "" && [regexp {^\s+[\^v] -> [\^v] (-?[0-9.]+):(-?[0-9.]+)$} $line -> low high]} {
            if {[dict exists $found $role]} {
                lassign [dict get $found $role] old_low old_high
                set low  [expr {min($low, $old_low)}]
                set high [expr {max($high, $old_high)}]
            }
            dict set found $role [list $low $high]
        } else {
            fail "report_edges to $port, unparsed line: $line"
        }
    }
    return $found
}

# kind, arc, budget, margin; the margin is negative when the arc misses
set rows {}
set checked 0
set label [string toupper $step]
foreach port $ports {
    if {$port eq "clk"} continue
    set direction [expr {[[$block findBTerm $port] getIoType] eq "INPUT" ? "input" : "output"}]
    set found [arcs $port]
    if {$port in $held || $port in $constant_outputs} {
        set reason [expr {$port in $held ? "held by case analysis" : "constant by the interface"}]
        lappend rows [list $port none - - - $reason]
        continue
    }
    foreach bound {max min} {
        if {![dict exists $delays $port $direction$bound]} {
            problem "port $port has no $direction delay -$bound in $sdc_file"
        }
    }
    if {$direction eq "input"} {
        foreach role {setup hold} {
            if {![dict exists $found $role]} {
                problem "input $port has no $role arc in $lib_file"
                continue
            }
            set arc [lindex [dict get $found $role] 1]
            if {$role eq "setup"} {
                set budget [expr {$period - $setup_uncertainty - [dict get $delays $port inputmax]}]
            } else {
                set budget [expr {[dict get $delays $port inputmin] - $hold_uncertainty}]
            }
            lappend rows [list $port $role $arc $budget [expr {$budget - $arc}] "at most"]
        }
    } else {
        if {![dict exists $found "Reg Clk to Q"]} {
            problem "output $port has no clock to output arc in $lib_file"
            continue
        }
        lassign [dict get $found "Reg Clk to Q"] early late
        set budget [expr {$period - $setup_uncertainty - [dict get $delays $port outputmax]}]
        lappend rows [list $port clock_to_output $late $budget [expr {$budget - $late}] "at most"]
        set budget [expr {$hold_uncertainty - [dict get $delays $port outputmin]}]
        lappend rows [list $port clock_to_output_early $early $budget [expr {$early - $budget}] "at least"]
    }
}

# ============================================================================
# Report
# ============================================================================

set lines {}
lappend lines "abstract check: $lib_file at $label against $sdc_file"
lappend lines "arcs at a $transition ps input transition and the SDC's load; budget from period $period ps,\
uncertainty $setup_uncertainty ps (setup) and $hold_uncertainty ps (hold), $derates derate lines left out"
lappend lines ""
lappend lines [format "%-20s %-22s %10s %10s %10s  %s" port arc arc_ps budget_ps margin_ps bound]
# An input's hold arc may have to keep a margin inside its budget, for a
# change whose target is that margin (CHECK_INPUT_HOLD_MARGIN, in ps), plus
# a share of the arc (CHECK_INPUT_HOLD_TOLERANCE, in percent).
set input_hold_margin    [env_or CHECK_INPUT_HOLD_MARGIN 0]
set input_hold_tolerance [env_or CHECK_INPUT_HOLD_TOLERANCE 0]
foreach value [list $input_hold_margin $input_hold_tolerance] {
    if {![string is double -strict $value]} {
        fail "input hold margin or tolerance is not a number: $value"
    }
}
if {$input_hold_margin > 0} {
    lappend lines "input hold arcs must keep a margin of $input_hold_margin ps and $input_hold_tolerance% of the arc"
}

set worst [dict create]
foreach row $rows {
    lassign $row port kind arc budget margin bound
    if {$kind eq "none"} {
        lappend lines [format "%-20s %-22s %10s %10s %10s  %s" $port none - - - $bound]
        continue
    }
    incr checked
    lappend lines [format "%-20s %-22s %10.2f %10.2f %10.2f  %s" $port $kind $arc $budget $margin $bound]
    set required [expr {$input_hold_margin + $arc * $input_hold_tolerance / 100.0}]
    if {$kind eq "hold" && $input_hold_margin > 0 && $margin < $required} {
        problem [format "input %s hold is %.2f ps, a margin of %.2f ps to its budget of %.2f ps at %s, under %.2f ps" \
            $port $arc $margin $budget $label $required]
    } elseif {$margin < 0} {
        set relation [expr {$bound eq "at most" ? "over" : "under"}]
        problem [format "%s %s %s is %.2f ps, %s its budget of %.2f ps at %s" \
            [expr {$kind eq "clock_to_output" || $kind eq "clock_to_output_early" ? "output" : "input"}] \
            $port [string map {_ " "} $kind] $arc $relation $budget $label]
    }
    if {![dict exists $worst $kind] || $margin < [lindex [dict get $worst $kind] 1]} {
        dict set worst $kind [list $port $margin $arc $budget]
    }
}

if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set channel [open $report_file w]
    puts $channel [join $lines \n]
    close $channel
}
dict for {kind values} $worst {
    lassign $values port margin arc budget
    puts [format "abstract_check: %s: worst %-22s %-20s %8.2f ps against %8.2f ps, margin %7.2f ps" \
        $label $kind $port $arc $budget $margin]
}
if {$checked == 0} {
    fail "no arc checked in $lib_file"
}
if {$failures} {
    fail "problems in $lib_file: $failures"
}
puts "abstract_check: PASS $label ($checked arcs of [expr {[llength $ports] - 1}] ports within budget, $lib_file)"
