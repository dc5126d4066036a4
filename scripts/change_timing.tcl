# ----------------------------------------------------------------------------
# change_timing.tcl : clock arrival and slack through a change's cells
# ----------------------------------------------------------------------------
# FLOW_DB (final database), CHECK_SPEF, CHECK_CHANGES, CHECK_REPORT

source flow/lib/load.tcl

set ::clock_tree_built 1
read_sdc $func_sdc

proc fail {message} {
    puts "change_timing: FAIL: $message"
    exit 1
}

foreach name {CHECK_SPEF CHECK_CHANGES CHECK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {CHECK_SPEF CHECK_CHANGES} {
    if {![file exists $::env($name)]} { fail "no file $::env($name)" }
}

read_spef -corner ss $::env(CHECK_SPEF)
read_spef -corner ff $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

# ============================================================================
# Cells of the change
# ============================================================================

# added cells in order, then the spares that the list uses
set cells {}
set number 0
set channel [open $::env(CHECK_CHANGES)]
foreach line [split [read $channel] \n] {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^add\s+(\S+)\s+\S+\s+\S+\s+\S+$} $line -> name]} {
        lappend cells $name
    } elseif {[regexp {^(free|cut|connect)\s+(\S+)/[^/\s]+\s+\S+$} $line -> operation name]} {
        if {[string match spare_* $name] && $name ni $cells} { lappend cells $name }
    } else {
        fail "$::env(CHECK_CHANGES) line $number is not an operation: $line"
    }
}
close $channel
if {[llength $cells] == 0} { fail "no cell in $::env(CHECK_CHANGES)" }

# capture clock arrival of a register, from the report of its worst path
proc clock_arrival {pin corner delay} {
    sta::redirect_string_begin
    report_checks -to $pin -path_delay $delay -corner $corner -digits 1
    set text [sta::redirect_string_end]
    set found [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text]
    if {[llength $found] < 4} { return "" }
    return [lindex $found 3]
}

proc worst {objects corner delay} {
    set paths [find_timing_paths -through $objects -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} { return [list "" ""] }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# ============================================================================
# Report
# ============================================================================

set lines {}
set worst_setup ""
set worst_hold ""
set missing 0
foreach name $cells {
    set inst [get_cells -quiet $name]
    if {$inst eq ""} { fail "no cell $name in the netlist" }
    set master [get_property $inst ref_name]
    if {[string match ICG* $master]} {
        set leaf [get_full_name [get_nets -of_objects [get_pins $name/CLK]]]
        lappend lines [format "%-36s %-22s clock gate on %s" $name $master $leaf]
        continue
    }
    set outputs [get_pins -quiet -of_objects $inst -filter "direction==output"]
    if {$outputs eq ""} { fail "$name has no output pin" }
    lassign [worst $outputs ss max] setup setup_end
    lassign [worst $outputs ff min] hold hold_end
    if {$setup eq "" || $hold eq ""} {
        lappend lines [format "%-36s %-22s no timed path through the cell" $name $master]
        incr missing
        continue
    }
    set clock ""
    if {[string match SDF* $master]} {
        set data [get_pins $name/D]
        set clock [format "clock %.1f/%.1f ps" [clock_arrival $data ss max] [clock_arrival $data ff min]]
    }
    lappend lines [format "%-36s %-22s setup SS %7.1f hold FF %6.1f ps  %s" $name $master $setup $hold $clock]
    if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
}

set channel [open $::env(CHECK_REPORT) w]
puts $channel "# worst setup slack at SS and hold slack at FF of the paths through each"
puts $channel "# cell of $::env(CHECK_CHANGES), and the clock arrival of each register at SS"
puts $channel "# and FF, on [file tail $::env(CHECK_SPEF)]"
foreach line $lines { puts $channel $line }
puts $channel [format "worst setup SS %.1f ps, worst hold FF %.1f ps, %d cells" $worst_setup $worst_hold [llength $cells]]
close $channel
foreach line $lines { puts "change_timing: $line" }

if {$missing} { fail "$missing cells with no timed path" }
if {$worst_setup < 0 || $worst_hold < 0} {
    fail [format "a path through the change fails: setup %.1f ps, hold %.1f ps" $worst_setup $worst_hold]
}
puts [format "change_timing: PASS, %d cells, worst setup SS %.1f ps, worst hold FF %.1f ps" \
    [llength $cells] $worst_setup $worst_hold]
