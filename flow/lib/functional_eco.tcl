# ----------------------------------------------------------------------------
# functional_eco.tcl : functional change with added cells on a routed database
# ----------------------------------------------------------------------------

source flow/lib/load.tcl
source [settings_file clock.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(FLOW_OUT)

# ============================================================================
# Change list
# ============================================================================

# add places a new cell on fill sites near the point given; free, cut and
# connect are those of a metal-only change.
set additions {}
set changes {}
set number 0
set channel [open $::env(FLOW_CHANGES)]
foreach line [split [read $channel] \n] {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^add\s+(\S+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$} $line -> name master x y]} {
        lappend additions [list $number $name $master $x $y]
    } elseif {[regexp {^(free|cut|connect)\s+(\S+)\s+(\S+)$} $line -> operation path net_name]} {
        lappend changes [list $number $operation $path $net_name]
    } else {
        error "functional eco: $::env(FLOW_CHANGES) line $number is not 'add NAME MASTER X Y' or 'free|cut|connect INSTANCE/PIN NET': $line"
    }
}
close $channel

# ============================================================================
# Added cells on fill sites
# ============================================================================

# Rows by their lower edge, and the placed cells of each row
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupants [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend occupants $y [list [$box xMin] [$box xMax] $inst]
    }
}

# Fill cells under a span of a row's nearby cells, or -1 if a cell other
# than fill is there
proc fill_under {nearby x0 x1} {
    global fill_cells
    set found {}
    foreach entry $nearby {
        lassign $entry low high inst
        if {$high <= $x0 || $low >= $x1} continue
        if {[[$inst getMaster] getName] ni $fill_cells} { return -1 }
        lappend found $inst
    }
    return $found
}

set removed 0
foreach addition $additions {
    lassign $addition number name master_name x y
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "functional eco: line $number: no master $master_name" }
    # the database keeps bus brackets of instance names escaped, as the
    # netlist reader does
    set name [string map {[ \\[ ] \\]} $name]
    if {[$block findInst $name] ne "NULL"} { error "functional eco: line $number: $name exists" }
    set width [$master getWidth]
    set target_x [expr {round($x * $dbu)}]
    set target_y [expr {round($y * $dbu)}]

    # nearest span of fill sites, by distance of its corner to the point
    set best {}
    dict for {row_y segments} $rows {
        if {abs($row_y - $target_y) > 10 * $row_height} continue
        foreach row $segments {
            lassign $row row_low row_high orient site
            set first [expr {$row_low + (($target_x - $row_low) / $site - 200) * $site}]
            set last  [expr {$first + 400 * $site + $width}]
            set nearby {}
            if {[dict exists $occupants $row_y]} {
                foreach entry [dict get $occupants $row_y] {
                    if {[lindex $entry 1] > $first && [lindex $entry 0] < $last} { lappend nearby $entry }
                }
            }
            for {set i 0} {$i <= 400} {incr i} {
                set cx [expr {$first + $i * $site}]
                if {$cx < $row_low || $cx + $width > $row_high} continue
                set distance [expr {hypot($cx - $target_x, $row_y - $target_y)}]
                if {$best ne {} && $distance >= [lindex $best 0]} continue
                set under [fill_under $nearby $cx [expr {$cx + $width}]]
                if {$under eq "-1"} continue
                set best [list $distance $cx $row_y $orient $under]
            }
        }
    }
    if {$best eq {}} { error "functional eco: line $number: no fill sites for $name near $x $y" }
    lassign $best distance cx cy orient under

    foreach inst $under {
        set box [$inst getBBox]
        set entries [dict get $occupants $cy]
        set kept {}
        foreach entry $entries {
            if {[lindex $entry 2] ne $inst} { lappend kept $entry }
        }
        dict set occupants $cy $kept
        odb::dbInst_destroy $inst
        incr removed
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $cx $cy
    $inst setPlacementStatus FIRM
    dict lappend occupants $cy [list $cx [expr {$cx + $width}] $inst]
    puts [format "functional eco: %s %s at %.3f %.3f um, %.1f um from the point" \
        $name $master_name [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [expr {$distance / $dbu}]]
}
global_connect
puts "functional eco: [llength $additions] cells added on $removed fill cells"

# ============================================================================
# Connections
# ============================================================================

proc find_iterm {block path} {
    if {![regexp {^(.+)/([^/]+)$} $path -> name pin]} {
        error "functional eco: '$path' is not INSTANCE/PIN"
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { set inst [$block findInst $name] }
    if {$inst eq "NULL"} { error "functional eco: no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "functional eco: $name has no pin $pin" }
    return $iterm
}

set touched [dict create]
set used [dict create]
set tied [dict create]
set added_nets {}
foreach change $changes {
    lassign $change number operation path net_name
    set iterm [find_iterm $block $path]
    set inst [$iterm getInst]
    set current [$iterm getNet]
    set current_name [expr {$current eq "NULL" ? "" : [$current getName]}]

    if {$operation in {free cut}} {
        if {$current_name ne $net_name} {
            error "functional eco: line $number: $path is on '$current_name', not $net_name"
        }
        if {$operation eq "free" && (![string match spare_* [$inst getName]] || ![string match spare_*_tie_* $net_name])} {
            error "functional eco: line $number: only a spare's tie can be freed, not $path from $net_name"
        }
    } elseif {$current ne "NULL"} {
        error "functional eco: line $number: $path is still on $current_name"
    }

    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$operation eq "connect"} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            lappend added_nets $net_name
        }
        $net setDoNotTouch 0
        $iterm connect $net
        if {[string match spare_*_tie_* $net_name]} { dict set tied $path 1 }
    } else {
        set net_held [$current isDoNotTouch]
        $current setDoNotTouch 0
        $iterm disconnect
        $current setDoNotTouch $net_held
    }
    if {[string match spare_* [$inst getName]]} {
        dict set used [$inst getName] 1
    }
    $inst setDoNotTouch $held
    dict set touched $net_name 1
}

puts "functional eco: [llength $changes] connections changed, [dict size $used] spare cells used\
    ([join [dict keys $used] {, }]), [llength $added_nets] nets added"

# A used spare keeps an input on a tie only where the list put it there
# (a clock gate's enable on its island's tie high), and every added cell and
# used spare has every signal pin connected.
set checked [dict keys $used]
foreach addition $additions { lappend checked [string map {[ \\[ ] \\]} [lindex $addition 1]] }
foreach name $checked {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set path $name/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "functional eco: $path is left open"
        }
        if {[string match spare_*_tie_* [$net getName]] && ![dict exists $tied $path]} {
            error "functional eco: $path is still tied to [$net getName]"
        }
    }
}

# ============================================================================
# Route of the touched nets
# ============================================================================

global_route -start_incremental
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

detailed_route -output_drc ${out}_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1

puts "functional eco: [dict size $touched] nets touched ([join [lsort [dict keys $touched]] {, }])"

# ============================================================================
# Results
# ============================================================================

write_db  $out.odb
write_def $out.def
