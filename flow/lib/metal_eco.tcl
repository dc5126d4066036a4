# ----------------------------------------------------------------------------
# metal_eco.tcl : metal-only change on spare cells of a routed database
# ----------------------------------------------------------------------------

source flow/lib/load.tcl
source [settings_file clock.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out   $::env(FLOW_OUT)

# ============================================================================
# Change list
# ============================================================================

# One operation a line: free and cut take a pin off the net named, which
# must hold it; connect puts a pin on a net, made if it is new. Only spare
# cells may be freed, and no cell is added, removed, moved or resized.
set changes {}
set number 0
set channel [open $::env(FLOW_CHANGES)]
foreach line [split [read $channel] \n] {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    if {![regexp {^(free|cut|connect)\s+(\S+)\s+(\S+)$} $line -> operation path net_name]} {
        error "metal eco: $::env(FLOW_CHANGES) line $number is not 'free|cut|connect INSTANCE/PIN NET': $line"
    }
    lappend changes [list $number $operation $path $net_name]
}
close $channel

proc find_iterm {block path} {
    if {![regexp {^(.+)/([^/]+)$} $path -> name pin]} {
        error "metal eco: '$path' is not INSTANCE/PIN"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "metal eco: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal eco: $name has no pin $pin"
    }
    return $iterm
}

# ============================================================================
# Connections
# ============================================================================

set touched [dict create]
set used [dict create]
set added_nets {}
foreach change $changes {
    lassign $change number operation path net_name
    set iterm [find_iterm $block $path]
    set inst [$iterm getInst]
    set current [$iterm getNet]
    set current_name [expr {$current eq "NULL" ? "" : [$current getName]}]

    if {$operation in {free cut}} {
        if {$current_name ne $net_name} {
            error "metal eco: line $number: $path is on '$current_name', not $net_name"
        }
        if {$operation eq "free" && (![string match spare_* [$inst getName]] || ![string match spare_*_tie_* $net_name])} {
            error "metal eco: line $number: only a spare's tie can be freed, not $path from $net_name"
        }
    } elseif {$current ne "NULL"} {
        error "metal eco: line $number: $path is still on $current_name"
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

puts "metal eco: [llength $changes] connections changed, [dict size $used] spare cells used\
    ([join [dict keys $used] {, }]), [llength $added_nets] nets added"

# A used spare is no longer idle: every input that it kept on a tie is freed
# by the list, and every output drives a net.
dict for {name -} $used {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "metal eco: $name/[[$iterm getMTerm] getName] is left open"
        }
        if {[string match spare_*_tie_* [$net getName]]} {
            error "metal eco: $name/[[$iterm getMTerm] getName] is still tied to [$net getName]"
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

puts "metal eco: [dict size $touched] nets touched ([join [lsort [dict keys $touched]] {, }])"

# ============================================================================
# Results
# ============================================================================

write_db  $out.odb
write_def $out.def
