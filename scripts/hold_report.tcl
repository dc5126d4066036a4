# ----------------------------------------------------------------------------
# hold_report.tcl : hold buffers by endpoint and scan link skew at FF
# ----------------------------------------------------------------------------
# CHECK_DB (DEF after the clock tree, or .odb), CHECK_SPEF (optional),
# CHECK_REPORT, CHECK_LINKS (optional, one line a scan link)

source flow/lib/settings.tcl
source [settings_file setup.tcl]

proc fail {message} {
    puts "hold_report: FAIL: $message"
    exit 1
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}

set db_file     [env_or CHECK_DB ""]
set spef_file   [env_or CHECK_SPEF ""]
set report_file [env_or CHECK_REPORT ""]
set links_file  [env_or CHECK_LINKS ""]
if {$db_file eq "" || ![file exists $db_file]} {
    fail "no database '$db_file' (set CHECK_DB)"
}
if {$spef_file ne "" && ![file exists $spef_file]} {
    fail "no parasitics file $spef_file"
}

# ============================================================================
# Views and design at FF
# ============================================================================

define_corners ff
foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner ff $lib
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
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$db_file holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# buffers and inverters by their Liberty cell
set single_stage [dict create]
proc single_stage {master} {
    global single_stage
    set name [$master getName]
    if {![dict exists $single_stage $name]} {
        set cell [get_lib_cells -quiet */$name]
        set found 0
        if {[llength $cell] > 0} {
            set cell [lindex $cell 0]
            set found [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
        }
        dict set single_stage $name $found
    }
    return [dict get $single_stage $name]
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ============================================================================
# Clock tree
# ============================================================================

set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no clock port clk"
}
set tree 0
foreach iterm [[$port getNet] getITerms] {
    if {[single_stage [[$iterm getInst] getMaster]]} {
        set tree 1
    }
}
if {!$tree} {
    fail "no clock tree: clk drives no buffer"
}

# The clock gate (or the port) that a leaf net hangs from, through the
# buffers of the tree
set gate_of [dict create]
proc clock_gate {net} {
    global gate_of
    set name [$net getName]
    if {[dict exists $gate_of $name]} {
        return [dict get $gate_of $name]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        set gate [expr {[llength [$net getBTerms]] ? "port" : "none"}]
    } else {
        set inst [$driver getInst]
        if {[single_stage [$inst getMaster]]} {
            set gate [clock_gate [[input_of $inst] getNet]]
        } else {
            set gate [$inst getName]
        }
    }
    dict set gate_of $name $gate
    return $gate
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

# Port budgets follow the built tree, as in the clock tree stage.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "parasitics of [file tail $spef_file]"
} else {
    # Clock wires are priced as in the clock tree stage, which routes them
    # on a layer of lower resistance than the platform's value.
    source [settings_file clock.tcl]
    source $rc_script
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
}

# ============================================================================
# Hold buffers
# ============================================================================

# Kind of a load pin that is no buffer input
proc load_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return sram
    }
    if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        return si
    }
    if {$pin eq "D" && [regexp {^(SDF|DFF)} [$master getName]]} {
        return d
    }
    return other
}

# Kinds of the loads that a net reaches through buffers and inverters
proc reached_kinds {net} {
    set kinds [dict create]
    set nets [list $net]
    set visited [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        if {[llength [$net getBTerms]]} {
            dict set kinds other 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[single_stage [$inst getMaster]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                dict set kinds [load_kind $iterm] 1
            }
        }
    }
    return [dict keys $kinds]
}

set kinds {si d sram other}
set count [dict create]
set area  [dict create]
foreach kind [concat $kinds all] {
    dict set count $kind 0
    dict set area  $kind 0.0
}
set mixed 0
set masters [dict create]
set hold_names [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(eco_)?hold[0-9]+$} [$inst getName]]} continue
    set master [$inst getMaster]
    set lib_cell [get_lib_cells -quiet */[$master getName]]
    if {[llength $lib_cell] == 0 || ![get_property [lindex $lib_cell 0] is_buffer]} {
        fail "[$inst getName] is a [$master getName], not a buffer"
    }
    dict set hold_names [$inst getName] 1
    dict incr masters [$master getName]
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        fail "[$inst getName] drives no net"
    }
    set reached [reached_kinds [$output getNet]]
    if {[llength $reached] == 1} {
        set kind [lindex $reached 0]
    } else {
        set kind other
        incr mixed
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    foreach key [list $kind all] {
        dict incr count $key
        dict set area $key [expr {[dict get $area $key] + $cell_area}]
    }
}

# ============================================================================
# Scan links
# ============================================================================

# Spare flip-flops are on no chain.
set flops [dict create]
foreach cell [get_cells -filter "ref_name =~ SDFH*"] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[string match spare_* $name]} continue
    dict set flops $name $cell
}
if {[dict size $flops] == 0} {
    fail "no scan flip-flop (SDFH*) in $db_file"
}

# Each SI is traced back through buffers and inverters to the QN of the
# flip-flop before it, or to a scan_in port at the head of a chain.
set links {}
set heads 0
set head_buffers 0
foreach name [dict keys $flops] {
    set inst [$block findInst $name]
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
        fail "$name has no SI net"
    }
    set buffers 0
    set source ""
    while {$source eq ""} {
        if {[llength [$net getBTerms]]} {
            set source port
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            fail "SI of $name traces back to the undriven net [$net getName]"
        }
        set cell [$driver getInst]
        if {[single_stage [$cell getMaster]]} {
            if {[dict exists $hold_names [$cell getName]]} {
                incr buffers
            }
            set net [[input_of $cell] getNet]
        } elseif {[string match SDFH* [[$cell getMaster] getName]]} {
            set source $cell
        } else {
            fail "SI of $name traces back to [$cell getName] ([[$cell getMaster] getName])"
        }
    }
    if {$source eq "port"} {
        incr heads
        incr head_buffers $buffers
        continue
    }
    set launch_leaf [[$source findITerm CLK] getNet]
    set capture_leaf [[$inst findITerm CLK] getNet]
    if {$launch_leaf eq "NULL" || $capture_leaf eq "NULL"} {
        fail "no clock net on $name or [$source getName]"
    }
    if {$launch_leaf eq $capture_leaf} {
        set class leaf
    } elseif {[clock_gate $launch_leaf] eq [clock_gate $capture_leaf]} {
        set class gate
    } else {
        set class other
    }
    lappend links [list [$source getName] $name $class $buffers [$capture_leaf getName]]
}

# Hold path to each SI at FF. The launch takes the early clock arrival at
# its CLK pin and the capture the late one. The required time and the
# path's clock skew both hold the uncertainty and the reconvergence credit,
# which are solved from the two, and the uncertainty must come out the same
# for every link.
set timed {}
set uncertainties {}
foreach link $links {
    lassign $link launch capture class buffers
    set pin [[dict get $flops $capture] find_pin SI]
    set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        fail "no hold path to $capture/SI"
    }
    set path_end [lindex $ends 0]
    set start [sta::sta_to_db_inst [[get_property $path_end startpoint] instance]]
    if {[$start getName] ne $launch} {
        fail "hold path to $capture/SI starts at [$start getName], not $launch"
    }
    set capture_ps  [expr {1e12 * [$path_end target_clk_delay]}]
    set required    [expr {1e12 * [$path_end data_required_time]}]
    set hold_ps     [expr {1e12 * [$path_end margin]}]
    set path_skew   [expr {1e12 * [$path_end clk_skew]}]
    set slack       [expr {1e12 * [$path_end slack]}]

    # A pin property runs the search again and frees the path end: read it last.
    set launch_ps   [get_property [[dict get $flops $launch] find_pin CLK] arrival_min_rise]
    if {![string is double -strict $launch_ps]} {
        fail "no early clock arrival at $launch/CLK"
    }
    set less_credit [expr {$required - $capture_ps - $hold_ps}]
    set with_credit [expr {$launch_ps - $capture_ps - $path_skew}]
    set crpr        [expr {($with_credit - $less_credit) / 2}]
    lappend uncertainties [expr {($with_credit + $less_credit) / 2}]
    set skew [expr {$capture_ps - $launch_ps - $crpr}]
    lappend timed [list {*}$link $launch_ps $capture_ps $crpr $skew $slack]
}
if {[llength $uncertainties]} {
    set low [tcl::mathfunc::min {*}$uncertainties]
    set high [tcl::mathfunc::max {*}$uncertainties]
    if {$high - $low > 0.02} {
        fail "hold uncertainty solved from the paths runs from $low to $high ps, which does not add up"
    }
}

# mean, or a dash for no value
proc mean {values} {
    if {[llength $values] == 0} { return - }
    format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set classes {leaf gate other}
set titles {leaf "one leaf" gate "two leaves, one gate" other "two clock gates"}
set tally [dict create]
foreach class $classes {
    foreach field {links buffered buffers} {
        dict set tally $class,$field 0
    }
    foreach field {skews padded_skews launches captures slacks} {
        dict set tally $class,$field {}
    }
}
set bins {-1e9 0 5 10 15 20 25 30 40}
set histogram [dict create]
set lines_out {}
foreach row $timed {
    lassign $row launch capture class buffers leaf launch_ps capture_ps crpr skew slack
    dict incr tally $class,links
    dict lappend tally $class,skews $skew
    if {$buffers > 0} {
        dict incr tally $class,buffered
        dict incr tally $class,buffers $buffers
        dict lappend tally $class,padded_skews $skew
        dict lappend tally $class,launches $launch_ps
        dict lappend tally $class,captures $capture_ps
        dict lappend tally $class,slacks $slack
    }
    set bin [lindex $bins 0]
    foreach low $bins {
        if {$skew >= $low} { set bin $low }
    }
    if {$buffers > 0} {
        dict incr histogram $bin,$class,links
        dict incr histogram $bin,$class,buffers $buffers
    }
    lappend lines_out [format "%s %s %s %d %.2f %.2f %.2f %.2f %.2f" $launch $capture $class $buffers \
        $launch_ps $capture_ps $crpr $skew $slack]
}

# ============================================================================
# Report
# ============================================================================

set lines {}
lappend lines "hold report: FF, functional constraints, $parasitics, propagated clock"
lappend lines "database: $db_file"
lappend lines "hold buffers: instances hold<N> and eco_hold<N>, every one a buffer ([join [lmap {m n} $masters {string cat "$n $m"}] {, }])"
lappend lines "kind: what the buffer reaches through buffers and inverters, other if more than one kind ($mixed)"
lappend lines ""
lappend lines [format "%-8s %9s %10s" kind buffers area_um2]
foreach kind [concat $kinds all] {
    lappend lines [format "%-8s %9d %10.1f" $kind [dict get $count $kind] [dict get $area $kind]]
}
lappend lines ""
lappend lines "scan links: [dict size $flops] scan flip-flops, [llength $links] links between them, $heads from scan_in ports ($head_buffers hold buffers)"
lappend lines "launch and capture: early and late clock arrival at CLK, mean over the links with hold buffers"
lappend lines "skew: capture less launch less reconvergence credit; worst_slack: hold slack at SI"
lappend lines ""
lappend lines [format "%-22s %6s %8s %7s %9s %9s %9s %10s %11s" \
    link count buffered buffers all_skew launch capture skew worst_slack]
set all_links 0
foreach class $classes {
    set slacks [dict get $tally $class,slacks]
    lappend lines [format "%-22s %6d %8d %7d %9s %9s %9s %10s %11s" [dict get $titles $class] \
        [dict get $tally $class,links] [dict get $tally $class,buffered] [dict get $tally $class,buffers] \
        [mean [dict get $tally $class,skews]] [mean [dict get $tally $class,launches]] \
        [mean [dict get $tally $class,captures]] [mean [dict get $tally $class,padded_skews]] \
        [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}]]
    incr all_links [dict get $tally $class,links]
}
lappend lines ""
lappend lines "skew of the links with hold buffers (links/buffers), by class"
lappend lines [format "%-10s %16s %22s %18s" skew_ps "one leaf" "two leaves, one gate" "two clock gates"]
foreach low $bins {
    set label [expr {$low < -1e8 ? "< 0" : ">= $low"}]
    set cells {}
    foreach class $classes {
        set linked [expr {[dict exists $histogram $low,$class,links] ? [dict get $histogram $low,$class,links] : 0}]
        set padded [expr {[dict exists $histogram $low,$class,buffers] ? [dict get $histogram $low,$class,buffers] : 0}]
        lappend cells "$linked/$padded"
    }
    lappend lines [format "%-10s %16s %22s %18s" $label {*}$cells]
}
lappend lines ""
lappend lines "hold_report: PASS ([dict get $count all] hold buffers, $all_links scan links timed)"

set text [join $lines "\n"]
puts $text
if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set channel [open $report_file w]
    puts $channel $text
    close $channel
}
if {$links_file ne ""} {
    file mkdir [file dirname $links_file]
    set channel [open $links_file w]
    puts $channel "launch capture class hold_buffers launch_ps capture_ps crpr_ps skew_ps slack_ps"
    puts $channel [join $lines_out "\n"]
    close $channel
}
