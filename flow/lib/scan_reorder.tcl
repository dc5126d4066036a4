# ----------------------------------------------------------------------------
# scan_reorder.tcl : scan chains cut anew by leaf of the clock tree
# ----------------------------------------------------------------------------
# A link between flip-flops on two leaves of the tree carries the skew
# between them and needs hold buffers. Once the tree is built, the chains
# are cut anew from whole leaf clusters, in the serpentine of scan_stitch.tcl.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc scan_single_stage {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# flip-flop whose QN reaches a pin through buffers and inverters, or port
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver [scan_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![scan_single_stage $inst]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    error "scan reorder: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] traces back to no driver"
}

# links between two leaves, and the length of all links in um
proc scan_links {flops} {
    global dbu
    set cross 0
    set length 0
    foreach inst $flops {
        set source [scan_source [$inst findITerm SI]]
        if {$source eq "port"} continue
        if {[[$source findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
            incr cross
        }
        lassign [$source getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return [list $cross [expr {double($length) / $dbu}]]
}

# net that carries scan_in into the first SI, behind the port's buffers
proc scan_head_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[scan_single_stage $inst]} {
            set found [scan_head_net [[$inst findITerm Y] getNet]]
            if {$found ne "NULL"} {
                return $found
            }
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            return $net
        }
    }
    return NULL
}

# A buffer or inverter that drives nothing goes, and so in turn do those
# that fed only it.
proc scan_drop_unloaded {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![scan_single_stage $inst]} {
        return 0
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        return 0
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        odb::dbNet_destroy $output
    }
    set dropped 1
    if {$input ne "NULL"} {
        set driver [scan_driver $input]
        if {$driver ne "NULL"} {
            incr dropped [scan_drop_unloaded [[$driver getInst] getName]]
        }
    }
    return $dropped
}

# ============================================================================
# Leaf clusters
# ============================================================================

set flops {}
set members [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
        error "scan reorder: [$inst getName] has no clock net"
    }
    lappend flops $inst
    dict lappend members [$leaf getName] $inst
}
set total [llength $flops]
lassign [scan_links $flops] cross_before length_before

# Clusters go along the bands of scan_stitch.tcl by their centroids.
set band [expr {round($scan_band * $dbu)}]
set clusters {}
dict for {leaf insts} $members {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $insts]}]
    set y [expr {$sum_y / [llength $insts]}]
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend clusters [list $row $along $leaf]
}
set clusters [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $clusters]]]

# ============================================================================
# Order
# ============================================================================

# Inside a cluster each next flip-flop is the nearest one left, starting
# from the one nearest the end of the cluster before.
set order {}
set at_x 0
set at_y 0
foreach cluster $clusters {
    set left {}
    foreach inst [dict get $members [lindex $cluster 2]] {
        lappend left [list [$inst getName] $inst {*}[$inst getLocation]]
    }
    set left [lsort -index 0 $left]
    while {[llength $left]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $left {
            lassign $item - - x y
            set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] - inst at_x at_y
        lappend order $inst
        set left [lreplace $left $best $best]
    }
}

# ============================================================================
# Chains
# ============================================================================

# Ends of every chain, found before any SI is taken off. At the tail, the
# cells between the port's own buffer and the first net with other loads
# serve only scan_out. Repair may have made scan_out_buffer_N one of them,
# or put inverter pairs in its place. The first of them moves with the tail.
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan reorder: scan_in\[$chain\] drives nothing"
    }
    set head [scan_head_net [$port getNet]]
    if {$head eq "NULL"} {
        error "scan reorder: scan_in\[$chain\] reaches no SI"
    }
    lappend heads $head

    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL" || [scan_driver [$port getNet]] eq "NULL"} {
        error "scan reorder: scan_out\[$chain\] has no driver"
    }
    set consumer [[scan_driver [$port getNet]] getInst]
    set net [[$consumer findITerm A] getNet]
    set tail NULL
    set inverted 0
    while 1 {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            error "scan reorder: scan_out\[$chain\] traces back to the undriven net [$net getName]"
        }
        set inst [$driver getInst]
        if {![scan_single_stage $inst] || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} break
        set tail $inst
        set consumer $inst
        set inverted [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]
        set net [[$inst findITerm A] getNet]
    }

    # Where repair left no buffer of the port's own, or an odd count of
    # inverters, a new buffer ahead of those cells becomes the tail.
    if {$tail eq "NULL" || $inverted} {
        set tail [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] scan_out_tail_$chain]
        set tail_net [odb::dbNet_create $block scan_out_link_$chain]
        [$consumer findITerm A] disconnect
        [$consumer findITerm A] connect $tail_net
        [$tail findITerm Y] connect $tail_net
        [$tail findITerm A] connect $net
        $tail setLocation {*}[$consumer getLocation]
        $tail setPlacementStatus PLACED
        puts "scan reorder: scan_out\[$chain\] gets the new tail buffer [$tail getName]"
    }
    lappend tails $tail
}

set old_drivers {}
foreach iterm [concat [lmap inst $flops {$inst findITerm SI}] [lmap tail $tails {$tail findITerm A}]] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [scan_driver $net]
    if {$driver ne "NULL"} {
        lappend old_drivers [[$driver getInst] getName]
    }
    $iterm disconnect
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
    lappend lengths [expr {$last - $first + 1}]

    set source [lindex $heads $chain]
    foreach inst [lrange $order $first $last] {
        [$inst findITerm SI] connect $source
        set output [$inst findITerm QN]
        set source [$output getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block [$inst getName].scan_out]
            $output connect $source
        }
    }

    # The tail follows the chain's last flip-flop, and the legalization
    # after the tree moves it off that cell.
    set tail [lindex $tails $chain]
    [$tail findITerm A] connect $source
    lassign [[lindex $order $last] getLocation] x y
    $tail setLocation $x $y
    $tail setPlacementStatus PLACED
}

# buffers and inverters that served only the old links
set dropped 0
foreach name [lsort -unique $old_drivers] {
    incr dropped [scan_drop_unloaded $name]
}

lassign [scan_links $flops] cross_after length_after
puts "scan reorder: $total flip-flops on [llength $clusters] leaves, $scan_chains chains of\
    [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $dropped buffers of old links removed"
puts [format "scan reorder: %d links between leaves before, %d after; link length %.0f um before, %.0f um after" \
    $cross_before $cross_after $length_before $length_after]
