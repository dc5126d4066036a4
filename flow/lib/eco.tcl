# ----------------------------------------------------------------------------
# eco.tcl : repair on extracted wires and incremental route stage
# ----------------------------------------------------------------------------

source flow/lib/load.tcl
source [settings_file clock.tcl]
source [settings_file eco.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out   $::env(FLOW_OUT)

# ============================================================================
# Procedures
# ============================================================================

# one rule set for both corners, as in the final stage
proc read_extracted {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
}

proc timing_figures {} {
    dict create \
        setup     [format %.1f [sta::worst_slack -max]] \
        setup_tns [format %.1f [sta::total_negative_slack -max]] \
        hold      [format %.1f [sta::worst_slack -min]] \
        hold_tns  [format %.1f [sta::total_negative_slack -min]] \
        slew      [sta::max_slew_violation_count] \
        cap       [sta::max_capacitance_violation_count] \
        fanout    [sta::max_fanout_violation_count] \
        area      [format %.0f [expr {[rsz::design_area] * 1e12}]]
}

proc report_figures {label figures} {
    dict with figures {
        puts [format "eco %s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f),\
            slew %d, cap %d, fanout %d, area %s um2" "$label:" \
            $setup $setup_tns $hold $hold_tns $slew $cap $fanout $area]
    }
}

# master, location and orientation of every cell
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# standard cells on SLVT, without fillers, taps and diodes
proc slvt_count {block} {
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
        if {[string match *_SL [$master getName]]} { incr count }
    }
    return $count
}

# cells whose master differs from the one in the given states
proc master_changes {block states} {
    set changes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $states $name]} continue
        set old [lindex [dict get $states $name] 0]
        set new [[$inst getMaster] getName]
        if {$new ne $old} { lappend changes [list $name $old $new] }
    }
    return $changes
}

# SLVT cells returned to LVT where the worst slack through them exceeds the
# given slack; cells on paths under the floor afterwards are taken back
proc return_slvt_cells {block least_slack floor rounds} {
    set swapped [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_SL $master] || [$inst isDoNotTouch] || [spare $inst] || [clock_cell $inst]} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set twin [[ord::get_db] findMaster [regsub {_SL$} $master _L]]
        if {$twin eq "NULL"} continue
        set slack 1e9
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set value [get_property $pin slack_max]
            if {[string is double -strict $value]} {
                set slack [expr {min($slack, $value)}]
            }
        }
        if {$slack > $least_slack && $slack < 1e6} {
            dict set swapped [$inst getName] $master
        }
    }
    dict for {name master} $swapped {
        [$block findInst $name] swapMaster [[ord::get_db] findMaster [regsub {_SL$} $master _L]]
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        report_worst_slack -max > /dev/null
        if {[sta::worst_slack -max] >= $floor} break
        set restored 0
        # the cells on each late path, and the returned loads of its nets,
        # whose input pins can slow it too
        foreach path [find_timing_paths -path_delay max -slack_max $floor -group_path_count 1000 -endpoint_path_count 1] {
            set names {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                lappend names [get_full_name [$pin instance]]
                if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    lappend names [[$load getInst] getName]
                }
            }
            foreach name $names {
                if {![dict exists $swapped $name]} continue
                [$block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
                dict unset swapped $name
                incr restored
            }
        }
        puts "eco vt return: round $round, [dict size $swapped] returned, $restored taken back"
    }
    report_worst_slack -max > /dev/null
    if {[sta::worst_slack -max] < $floor} {
        dict for {name master} $swapped {
            [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
        }
        puts "eco vt return: the floor of $floor ps is not held, every cell taken back"
        set swapped [dict create]
        report_worst_slack -max > /dev/null
    }
    return [dict keys $swapped]
}

# outline, pin shapes and metal obstructions of a master
proc footprint {name} {
    global footprints
    if {[info exists footprints($name)]} {
        return $footprints($name)
    }
    set master [[ord::get_db] findMaster $name]
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
        lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set footprints($name) $shapes
    return $shapes
}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[$master getWidth] * [$master getHeight]}]
}

# one incremental routing session for all repairs
proc start_session {} {
    global session
    if {!$session} {
        global_route -start_incremental
        set session 1
    }
}

# pins of every signal net
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc cell_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend nets [$net getName]
    }
    return $nets
}

# endpoint pins of cells whose hold slack is under a bound, 0 by default
proc hold_misses {limit {below 0}} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -slack_max $below -sort_by_slack \
                     -group_path_count $limit -endpoint_path_count 1] {
        if {[get_property $end slack] >= $below} continue
        set pin [get_property $end endpoint]
        if {[$pin is_top_level_port]} continue
        lappend pins [get_full_name $pin]
    }
    return [lsort -unique $pins]
}

# signal nets of the cells within a distance of the given cells
proc neighbour_nets {block names distance} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($distance * $dbu)}]
    set row [expr {round($::row_height * $dbu)}]
    set boxes {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        set entry [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        dict lappend boxes [expr {[$box yMin] / $row}] $entry
    }
    set nets {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set index [expr {[$box yMin] / $row}]
        foreach near [list [expr {$index - 1}] $index [expr {$index + 1}]] {
            if {![dict exists $boxes $near]} continue
            foreach entry [dict get $boxes $near] {
                lassign $entry x0 y0 x1 y1
                if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
                    continue
                }
                lappend nets {*}[cell_nets $inst]
            }
        }
    }
    return [lsort -unique $nets]
}

# nets named in a router message, directly or by their cells
proc message_nets {block message} {
    set nets {}
    foreach word [regsub -all {[,;:()'"]} $message " "] {
        set word [string trimright $word .]
        if {[$block findNet $word] ne "NULL"} {
            lappend nets $word
        }
        foreach name [list $word [join [lrange [split $word /] 0 end-1] /]] {
            if {$name eq ""} continue
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                lappend nets {*}[cell_nets $inst]
            }
        }
    }
    return [lsort -unique $nets]
}

# signal nets of two pins or more without a wire
proc unwired_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            dict set nets [$net getName] 1
        }
    }
    return $nets
}

proc destroy_wires {block names} {
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

proc router_violations {report} {
    if {![file exists $report]} {
        error "eco: the router wrote no report $report"
    }
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $file
    return $count
}

# ============================================================================
# Timing of the routed database
# ============================================================================

read_extracted $out.spef
set before [timing_figures]
report_figures before $before

puts [format "eco margins: setup %s ps, hold %s ps, slew %s %%, cap %s %%" \
    $eco_setup_margin $eco_hold_margin $eco_slew_margin $eco_cap_margin]

set limit_misses [expr {[dict get $before slew] + [dict get $before cap] + [dict get $before fanout]}]
set repair_design [expr {$eco_repair_design && $limit_misses > 0}]
set repair_setup  [expr {$eco_repair_setup && [dict get $before setup] < $eco_setup_margin}]
set repair_hold   [expr {$eco_repair_hold && [dict get $before hold] < $eco_hold_margin}]

set repairs {}
if {$repair_design} { lappend repairs "limits ($limit_misses)" }
if {$repair_setup}  { lappend repairs "setup ([dict get $before setup] ps)" }
if {$repair_hold}   { lappend repairs "hold ([dict get $before hold] ps)" }
if {$eco_recover_power} { lappend repairs "power recovery (floor $eco_recover_floor ps)" }
if {[llength $repairs] == 0} {
    puts "eco repair: nothing to repair"
} else {
    puts "eco repair: [join $repairs {, }]"
}

# ============================================================================
# Repair
# ============================================================================

set cells_before   [cell_states $block]
set pins_before    [net_pins $block]
set unwired_before [unwired_nets $block]

# The session opens at the first repair. Cells that power recovery swaps
# ahead of it on the same footprint, such as SLVT to LVT, keep their wires.
set session 0

# gates whose registers arrive early on the extracted tree
if {$eco_clock_trim} {
    start_session
    set trimmed [trim_clock_gates]
    puts "eco clock trim: [llength $trimmed] clock gates resized"
    set trimmed_leaves [trim_clock_leaves]
    puts "eco clock trim: [llength $trimmed_leaves] leaf buffers resized"

    # Port budgets follow the mean clock arrival, which the trim moves.
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
}

if {$repair_design} {
    start_session
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin \
        -max_utilization $eco_max_utilization
}
if {$repair_setup} {
    start_session
    repair_timing -setup -setup_margin $eco_setup_margin \
        -max_utilization $eco_max_utilization
}

# ============================================================================
# Power recovery
# ============================================================================

# Recovery runs ahead of hold repair, which then mends any hold slack that
# the smaller and slower cells give up.
if {$eco_recover_power} {
    set recovery_before [timing_figures]
    set slvt_before     [slvt_count $block]
    set states          [cell_states $block]

    set options {}
    if {!$eco_recover_size_down} { lappend options -skip_size_down }
    if {!$eco_recover_vt_swap}   { lappend options -skip_vt_swap }

    # A recovery that ends a few hundredths of a ps under its aim is taken
    # back whole, and at some aims it changes nothing. A try that changes no
    # cell is followed by one aimed a step higher.
    # The tool takes a recovery back whole when the worst end falls under its
    # aim, so where that end already lies under the floor the aims start 1 ps
    # under it, though never under the lowest floor.
    set start_aim [expr {max($eco_recover_floor_low, min($eco_recover_floor, [dict get $recovery_before setup] - 1.0))}]
    set kept 0
    for {set try 1} {$try <= $eco_recover_tries} {incr try} {
        set aim [format %.2f [expr {$start_aim + ($try - 1) * $eco_recover_step}]]
        repair_timing -recover_power $eco_recover_percent -setup_margin $aim {*}$options
        set changes [master_changes $block $states]
        if {[llength $changes] > 0} {
            set kept $try
            break
        }
    }

    set downsized 0
    set upsized   0
    set returned  0
    foreach change $changes {
        lassign $change name old new
        set old_area [master_area $old]
        set new_area [master_area $new]
        if {$new_area < $old_area} { incr downsized }
        if {$new_area > $old_area} { incr upsized }
        if {[string match *_SL $old] && [string match *_L $new]} { incr returned }
    }
    set slvt_after [slvt_count $block]
    set recovered  [timing_figures]

    puts [format "eco recovery: %d cells downsized, %d upsized, %d SLVT returned to LVT,\
        SLVT %d to %d, setup %.1f to %.1f ps, hold %.1f to %.1f ps, area %s to %s um2, %s" \
        $downsized $upsized $returned $slvt_before $slvt_after \
        [dict get $recovery_before setup] [dict get $recovered setup] \
        [dict get $recovery_before hold] [dict get $recovered hold] \
        [dict get $recovery_before area] [dict get $recovered area] \
        [expr {$kept ? "aim $aim ps on try $kept" : "no try of $eco_recover_tries kept"}]]

    # SLVT cells with ample slack go back to LVT on their own footprint, where
    # the tool's recovery kept no try. Cells on paths that then fall under the
    # floor go back to SLVT, round by round.
    if {$eco_vt_return && [slvt_count $block] > 0} {
        set returned_cells [return_slvt_cells $block $eco_vt_return_slack $start_aim $eco_vt_return_rounds]
        set recovered [timing_figures]
        puts [format "eco vt return: %d SLVT cells with over %.0f ps of slack returned to LVT, SLVT %d,\
            setup %.1f ps, hold %.1f ps" [llength $returned_cells] $eco_vt_return_slack \
            [slvt_count $block] [dict get $recovered setup] [dict get $recovered hold]]
    }

    # limits and hold after recovery
    start_session
    set limit_misses [expr {[dict get $recovered slew] + [dict get $recovered cap] \
                            + [dict get $recovered fanout]}]
    if {$eco_repair_design && $limit_misses > 0} {
        puts "eco repair: limits ($limit_misses) after recovery"
        repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin \
            -max_utilization $eco_max_utilization
    }
    if {!$repair_hold && $eco_repair_hold && [dict get $recovered hold] < $eco_hold_margin} {
        puts "eco repair: hold ([dict get $recovered hold] ps) after recovery"
        set repair_hold 1
    }
} else {
    puts "eco recovery: off"
}

# ============================================================================
# Hold repair
# ============================================================================

# Inputs can be held to more margin than the rest. Their minimum delay is
# lowered by eco_input_hold_extra for hold repair alone, so that only their
# own paths get the extra delay.
set input_hold_extra [expr {[info exists eco_input_hold_extra] ? $eco_input_hold_extra : 0}]
if {$input_hold_extra > 0} {
    set_input_delay -min [expr {-$input_hold_extra}] {*}[at_mean_arrival clk] [all_inputs -no_clocks]
    set input_hold [sta::worst_slack -min]
    puts [format "eco input hold: %s ps more at the inputs, worst hold %.1f ps" $input_hold_extra $input_hold]
    if {$eco_repair_hold && !$repair_hold && $input_hold < $eco_hold_margin} {
        puts "eco repair: hold ([format %.1f $input_hold] ps) at the inputs"
        set repair_hold 1
    }
}

# Hold repair pads ends that meet the margin narrowly until it reaches its
# buffer cap, which is at least 100 buffers. With a cap of 0 it is left out,
# and the patch below takes every end under the margin instead.
if {$repair_hold} {
    start_session
    set patch_below 0
    if {$eco_hold_buffer_percent > 0} {
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $eco_hold_margin \
            -max_buffer_percent $eco_hold_buffer_percent -max_utilization $eco_max_utilization
        set_dont_use $hold_cells
    } else {
        set patch_below $eco_hold_margin
    }

    # endpoints that hold repair gave up on, one delay buffer each round
    set patched 0
    for {set round 1} {$round <= $eco_hold_patch_rounds} {incr round} {
        set pins [hold_misses $eco_hold_patch_limit $patch_below]
        if {[llength $pins] == 0} break
        foreach pin $pins {
            if {$patched >= $eco_hold_patch_limit} break
            insert_buffer -load_pins $pin -buffer_cell $eco_hold_patch_cell \
                -buffer_name eco_hold -net_name eco_hold_net
            incr patched
        }
        puts "eco hold patch: round $round, [llength $pins] endpoints, $patched buffers in all"
    }
}
if {$input_hold_extra > 0} {
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Changes
# ============================================================================

global_connect

# A cell that keeps its place and footprint under another master, as in a
# swap of threshold voltage, needs neither legalization nor new wires.
set cells_after [cell_states $block]
set added   {}
set resized {}
set swapped {}
set moved   {}
set removed {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added $name
        continue
    }
    set old [dict get $cells_before $name]
    if {[lindex $state 0] ne [lindex $old 0]} {
        if {[lrange $state 1 end] eq [lrange $old 1 end]
                && [footprint [lindex $state 0]] eq [footprint [lindex $old 0]]} {
            lappend swapped $name
        } else {
            lappend resized $name
        }
    } elseif {$state ne $old} {
        lappend moved $name
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} { lappend removed $name }
}

# ============================================================================
# Legalization of new and resized cells
# ============================================================================

set changed [dict create]
foreach name [concat $added $resized $moved] { dict set changed $name 1 }

if {[dict size $changed] > 0} {
    # Every other cell is locked, so that none of the routed ones moves.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $changed [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement -max_displacement $eco_max_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Locked cells stay put, but any that moved would need their nets too.
    dict for {name state} [cell_states $block] {
        if {[dict exists $changed $name]} continue
        if {[lrange $state 1 end] ne [lrange [dict get $cells_before $name] 1 end]} {
            lappend moved $name
            dict set changed $name 1
        }
    }
}

# ============================================================================
# Nets to route again
# ============================================================================

# nets whose pins changed, and every net of a new, resized or moved cell
set reroute [dict create]
dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set reroute $name 1
    }
}
foreach name [dict keys $changed] {
    foreach net [cell_nets [$block findInst $name]] { dict set reroute $net 1 }
}

# The repair and the incremental session can take up the wires of further
# nets. These are routed and counted as well.
if {$session} {
    destroy_wires $block [dict keys $reroute]
    global_route -end_incremental
    foreach name [dict keys [unwired_nets $block]] {
        if {![dict exists $unwired_before $name]} { dict set reroute $name 1 }
    }
}

set buffers 0
foreach name $added {
    set master [[[$block findInst $name] getMaster] getName]
    set cell [lindex [get_lib_cells */$master] 0]
    if {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} { incr buffers }
}
set others [expr {[llength $added] - $buffers}]
set change_count [expr {[llength $added] + [llength $resized] + [llength $swapped] \
                        + [llength $moved] + [llength $removed] + [dict size $reroute]}]

puts [format "eco changes: %d buffers inserted, %d other cells added, %d cells resized,\
    %d cells swapped in place, %d cells moved, %d cells removed, %d nets rerouted%s" \
    $buffers $others [llength $resized] [llength $swapped] [llength $moved] [llength $removed] \
    [dict size $reroute] [expr {$change_count == 0 ? " (0 changes)" : ""}]]

# ============================================================================
# Incremental route
# ============================================================================

set route_tries 0
set violations  0

if {$change_count == 0} {
    puts "eco route: skipped, no cell or net changed"
} else {
    set bottom_layer [lindex [split $signal_layers -] 0]
    set top_layer    [lindex [split $signal_layers -] 1]
    set touched      [concat $added $resized $moved]
    while {1} {
        incr route_tries
        set failed [catch {
            detailed_route -output_drc ${out}_drc.rpt \
                -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
        } message]
        if {!$failed} break

        # On a routed block the router can stop at a pin without access on a
        # net that was not touched (DRT-1231). The nets that it names, or else
        # those of the cells beside the changes, are routed anew.
        if {![string match *DRT-1231* $message] || $route_tries >= $eco_route_tries} {
            error $message
        }
        set nets [message_nets $block $message]
        if {[llength $nets] == 0} {
            set distance [expr {$eco_neighbour_distance * ($route_tries + 1)}]
            set nets [neighbour_nets $block $touched $distance]
        }
        global_route -start_incremental
        set count [destroy_wires $block $nets]
        global_route -end_incremental
        foreach net $nets { dict set reroute $net 1 }
        puts "eco route: try $route_tries stopped at a pin without access, $count more nets rerouted"
    }
    set violations [router_violations ${out}_drc.rpt]
    puts "eco route: $violations router violations after $route_tries [expr {$route_tries == 1 ? "try" : "tries"}],\
        [dict size $reroute] nets rerouted"
}

# ============================================================================
# Results
# ============================================================================

# Saved ahead of the second extraction, which can drop the router's patches.
write_db  $out.odb
write_def $out.def

# ============================================================================
# Timing after the changes
# ============================================================================

if {$change_count == 0} {
    set after $before
    report_figures "after (unchanged)" $after
} else {
    read_extracted $out.spef
    set after [timing_figures]
    report_figures after $after
}

report_checks -path_delay max -corner ss -fields {slew capacitance fanout} -digits 1 \
    > ${out}_setup.rpt
report_checks -path_delay min -corner ff -fields {slew capacitance fanout} -digits 1 \
    > ${out}_hold.rpt
report_design_area

# ============================================================================
# Summary for the run table
# ============================================================================

set summary [open ${out}_changes.txt w]
puts $summary "# ECO changes and timing of $out.odb, written by make eco (flow/lib/eco.tcl)"
foreach {key value} [list \
        buffers_inserted    $buffers \
        other_cells_added   $others \
        cells_resized       [llength $resized] \
        cells_swapped       [llength $swapped] \
        cells_moved         [llength $moved] \
        cells_removed       [llength $removed] \
        nets_rerouted       [dict size $reroute] \
        route_tries         $route_tries \
        router_violations   [expr {$change_count == 0 ? "n/a" : $violations}] \
        setup_margin_ps     $eco_setup_margin \
        hold_margin_ps      $eco_hold_margin \
        input_hold_extra_ps $input_hold_extra] {
    puts $summary [format "%-22s %s" $key $value]
}
if {$eco_recover_power} {
    foreach {key value} [list \
            recovery_aim_ps     [expr {$kept ? $aim : "n/a"}] \
            cells_downsized     $downsized \
            cells_upsized       $upsized \
            slvt_to_lvt         $returned \
            slvt_before         $slvt_before \
            slvt_after          $slvt_after] {
        puts $summary [format "%-22s %s" $key $value]
    }
}
foreach key {setup setup_tns hold hold_tns slew cap fanout area} {
    set unit [expr {$key eq "area" ? "_um2" : ($key in {slew cap fanout} ? "" : "_ps")}]
    puts $summary [format "%-22s %s" ${key}${unit}_before [dict get $before $key]]
    puts $summary [format "%-22s %s" ${key}${unit}_after  [dict get $after $key]]
}
close $summary
