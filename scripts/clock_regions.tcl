# ----------------------------------------------------------------------------
# clock_regions.tcl : clock arrival by region and at each SRAM
# ----------------------------------------------------------------------------
# CHECK_DB, CHECK_SPEF, CHECK_CORNER (ss, tt or ff), CHECK_REPORT (appended)

source flow/lib/settings.tcl
source [settings_file setup.tcl]

proc fail {message} {
    puts "clock_regions: FAIL: $message"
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
set corner      [env_or CHECK_CORNER ""]
set report_file [env_or CHECK_REPORT ""]
if {$db_file eq "" || ![file exists $db_file]} {
    fail "no database '$db_file' (set CHECK_DB)"
}
if {$corner ni {ss tt ff}} {
    fail "corner '$corner' is not ss, tt or ff (set CHECK_CORNER)"
}

# ============================================================================
# One corner
# ============================================================================

# Each corner runs in a session of its own, because a pin's arrival is read
# over every corner that is loaded.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    set name [string map [list _SS_ _[string toupper $corner]_] $lib]
    if {![file exists $name]} {
        fail "no $corner library $name"
    }
    read_liberty $name
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_def $db_file

set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        incr macros
    }
}
if {$macros == 0} {
    fail "no SRAM clock pin: the layout holds no $macro_master"
}

read_sdc $func_sdc
set_propagated_clock [all_clocks]

if {$spef_file ne ""} {
    if {![file exists $spef_file]} {
        fail "no parasitics file $spef_file"
    }
    read_spef $spef_file
    set parasitics [file tail $spef_file]
} else {
    source [settings_file clock.tcl]
    source $rc_script
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
report_worst_slack -max > /dev/null

# ============================================================================
# Sinks
# ============================================================================

# The L is the die less its north-east quarter: north-west (lane 1),
# south-east (lane 0) and south-west (downward engines, common units). The
# rectangle of smr_l1 has a region in each quarter.
set block [ord::get_db_block]
set die [$block getDieArea]
set half_x [expr {([$die xMin] + [$die xMax]) / 2}]
set half_y [expr {([$die yMin] + [$die yMax]) / 2}]
set region_names [expr {$design eq "smr_l1" ? {ne nw se sw} : {nw se sw}}]

proc region_of {inst} {
    global half_x half_y design
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$design eq "smr_l1"} {
        return [expr {$y >= $half_y ? "n" : "s"}][expr {$x >= $half_x ? "e" : "w"}]
    }
    if {$y >= $half_y} {
        return nw
    } elseif {$x >= $half_x} {
        return se
    }
    return sw
}

# The spare flip-flops sit behind gates whose enable is tied low, so no edge
# reaches them. Their gates' clock pins are listed apart.
set registers [dict create]
foreach region $region_names {
    dict set registers $region {}
}
set srams {}
set spare_gates {}
foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    if {[string match spare_* [get_full_name $cell]]} {
        if {[string match ICG* $master]} {
            lappend spare_gates [get_property $pin arrival_max_rise]
        }
        continue
    }
    if {[string match ICG* $master]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double -strict $arrival]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$master eq $macro_master} {
        lappend srams [list [get_full_name $pin] $arrival]
    } else {
        dict lappend registers [region_of $inst] $arrival
    }
}
if {[llength $srams] == 0} {
    fail "no SRAM clock pin"
}

# ============================================================================
# Table
# ============================================================================

proc stats {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [llength $values] $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

set lines {}
lappend lines "clock regions at $corner: late rise arrival at the clock pins, $parasitics"
lappend lines [format "%-6s %-6s %7s %11s %11s %11s %9s" corner region sinks earliest_ps mean_ps latest_ps skew_ps]
set all {}
foreach region $region_names {
    set values [dict get $registers $region]
    if {[llength $values] == 0} {
        fail "region $region has no registers"
    }
    lappend all {*}$values
    lassign [stats $values] count low mean high skew
    lappend lines [format "%-6s %-6s %7d %11.1f %11.1f %11.1f %9.1f" $corner $region $count $low $mean $high $skew]
}
lassign [stats $all] count low mean high skew
lappend lines [format "%-6s %-6s %7d %11.1f %11.1f %11.1f %9.1f" $corner all $count $low $mean $high $skew]
lassign [stats [lmap entry $srams {lindex $entry 1}]] count low mean high skew
lappend lines [format "%-6s %-6s %7d %11.1f %11.1f %11.1f %9.1f" $corner sram $count $low $mean $high $skew]
if {[llength $spare_gates]} {
    lassign [stats $spare_gates] count low mean high skew
    lappend lines [format "%-6s %-6s %7d %11.1f %11.1f %11.1f %9.1f" $corner spare $count $low $mean $high $skew]
}
lappend lines ""
foreach entry [lsort -index 0 $srams] {
    lassign $entry name arrival
    lappend lines [format "%-6s %-62s %8.1f" $corner $name $arrival]
}
lappend lines ""

# worst paths out of the SRAMs (read) and into them (write)
set macros [get_cells -hierarchical -filter "ref_name == $macro_master"]
set slacks {}
foreach {kind direction} {read -from write -to} {
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths $direction $macros -path_delay $delay -group_path_count 1] 0]
        if {$path eq ""} {
            fail "no SRAM $kind path for $check"
        }
        lappend slacks [format "%s %s %.1f ps" $kind $check [get_property $path slack]]
    }
}
lappend lines "$corner sram paths: [join $slacks {, }]"
lappend lines ""

# enable setup of the gates that clock the SRAMs ahead of their registers
set early_gates [dict create]
foreach buffer [get_cells -quiet clkbuf_sram_*] {
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
        set gate [$pin instance]
        dict set early_gates [get_full_name $gate] $gate
    }
}
dict for {name gate} $early_gates {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    set slack [get_property $enable slack_max]
    if {![string is double -strict $slack] || $slack > 1e6} {
        fail "no enable check at $name"
    }
    lappend lines [format "%-6s %-56s clock %7.1f ps, enable slack %7.1f ps" $corner \
        $name [get_property $clock_pin arrival_max_rise] $slack]
}
if {[dict size $early_gates]} {
    lappend lines ""
}
lappend lines "clock_regions: PASS ($corner)"

set text [join $lines "\n"]
puts $text
if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set channel [open $report_file a]
    puts $channel $text
    close $channel
}
