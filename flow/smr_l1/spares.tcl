# ----------------------------------------------------------------------------
# spares.tcl : spare cell islands of smr_l1
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# ============================================================================
# Lattice
# ============================================================================

# One island at the centre of each cell of a lattice over the core, with
# the fewest columns and rows that keep a cell's sides within the pitch. A
# pitch of 21 um keeps the diagonal under 30 um, so every point of the core
# lies within 15 um of its cell's centre.
set core       [$block getCoreArea]
set core_low_x [expr {double([$core xMin]) / $dbu}]
set core_low_y [expr {double([$core yMin]) / $dbu}]
set core_high_x [expr {double([$core xMax]) / $dbu}]
set core_high_y [expr {double([$core yMax]) / $dbu}]
set spare_columns [expr {int(ceil(($core_high_x - $core_low_x) / $spare_pitch))}]
set spare_rows    [expr {int(ceil(($core_high_y - $core_low_y) / $spare_pitch))}]
set pitch_x [expr {($core_high_x - $core_low_x) / $spare_columns}]
set pitch_y [expr {($core_high_y - $core_low_y) / $spare_rows}]

set targets {}
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        lappend targets [list [expr {$core_low_x + ($column + 0.5) * $pitch_x}] \
                              [expr {$core_low_y + ($row + 0.5) * $pitch_y}]]
    }
}

# ============================================================================
# Keep-outs
# ============================================================================

# Placed cells (taps and end caps), SRAMs with their halo, and the port
# channels: the strip inside the west edge, whose pins span it, and the
# stretch of the south edge that holds pins.
set keepouts {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] isBlock] ? [to_dbu $macro_halo] : 0}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
lappend keepouts [list 0 0 [to_dbu [expr {$core_low_x + $port_channel_depth}]] [to_dbu $die_height]]
lappend keepouts [list [to_dbu $south_pins_low] 0 [to_dbu $south_pins_high] \
                       [to_dbu [expr {$core_low_y + $port_channel_depth}]]]

# row spans by their lower edge, and their orientation
set spans [dict create]
set orients [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
}

proc row_covers {y x0 x1} {
    global spans
    if {![dict exists $spans $y]} { return 0 }
    foreach span [dict get $spans $y] {
        lassign $span low high
        if {$low <= $x0 && $x1 <= $high} { return 1 }
    }
    return 0
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

# ============================================================================
# Island contents
# ============================================================================

# Masters of the island's rows in order. Inputs are tied to keep each cell
# idle: the flip-flops' data and scan pins low, NAND2 and OAI22 inputs high.
set island_rows {}
set width_of [dict create]
foreach row $spare_island_rows {
    set total 0
    foreach entry $row {
        lassign $entry kind master
        set width [[[ord::get_db] findMaster $master] getWidth]
        dict set width_of $master $width
        incr total $width
    }
    lappend island_rows $total
}
set island_width  [tcl::mathfunc::max {*}$island_rows]
set island_height [expr {[llength $spare_island_rows] * [to_dbu $row_height]}]
set site_step     [to_dbu $site_width]
set row_step      [to_dbu $row_height]

# Candidate corners around a target, nearest first, on sites and rows
proc candidates {x y reach} {
    global site_step row_step island_width island_height
    set x [expr {$x - $island_width / 2}]
    set y [expr {$y - $island_height / 2}]
    set spots {}
    set reach_x [expr {$reach / $site_step}]
    set reach_y [expr {$reach / $row_step}]
    for {set j -$reach_y} {$j <= $reach_y} {incr j} {
        for {set i -$reach_x} {$i <= $reach_x} {incr i 4} {
            set cx [expr {(($x / $site_step) + $i) * $site_step}]
            set cy [expr {(($y / $row_step) + $j) * $row_step}]
            lappend spots [list [expr {hypot($cx - $x, $cy - $y)}] $cx $cy]
        }
    }
    return [lsort -real -index 0 $spots]
}

proc island_fits {x y near} {
    global island_width island_height row_step
    set box [list $x $y [expr {$x + $island_width}] [expr {$y + $island_height}]]
    for {set row_y $y} {$row_y < $y + $island_height} {incr row_y $row_step} {
        if {![row_covers $row_y $x [expr {$x + $island_width}]]} { return 0 }
    }
    expr {![overlaps $box $near]}
}

proc spare_cell {block master name x y orient} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $inst
}

# ============================================================================
# Islands
# ============================================================================

set clock_net [[$block findBTerm clk] getNet]
set reach     [to_dbu $spare_search_reach]
set index     0
set cells     0
set islands   {}

foreach target $targets {
    lassign $target tx ty
    set x [to_dbu $tx]
    set y [to_dbu $ty]
    set near {}
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x1 < $x - 2 * $reach || $x0 > $x + 2 * $reach || $y1 < $y - 2 * $reach || $y0 > $y + 2 * $reach} continue
        lappend near $box
    }
    set spot {}
    foreach candidate [candidates $x $y $reach] {
        lassign $candidate distance cx cy
        if {[island_fits $cx $cy $near]} {
            set spot [list $cx $cy]
            break
        }
    }
    if {$spot eq {}} {
        error [format "spares: no room for island %d within %.1f um of %.2f %.2f" \
            $index $spare_search_reach $tx $ty]
    }
    lassign $spot ix iy
    set label [format %02d $index]
    lappend keepouts [list $ix $iy [expr {$ix + $island_width}] [expr {$iy + $island_height}]]

    # cells, row by row from the lower edge, abutting
    set counts [dict create]
    set made [dict create]
    set row_y $iy
    foreach row $spare_island_rows {
        set cx $ix
        foreach entry $row {
            lassign $entry kind master
            set n [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict set counts $kind [expr {$n + 1}]
            set inst [spare_cell $block $master spare_${label}_${kind}_$n $cx $row_y [dict get $orients $row_y]]
            dict lappend made $kind $inst
            incr cx [dict get $width_of $master]
            incr cells
        }
        incr row_y $row_step
    }

    # tie nets and the gated clock of the two flip-flops
    set high [odb::dbNet_create $block spare_${label}_tie_high]
    set low  [odb::dbNet_create $block spare_${label}_tie_low]
    set gclk [odb::dbNet_create $block spare_${label}_gclk]
    $gclk setSigType CLOCK
    [[dict get $made tiehi] findITerm H] connect $high
    [[dict get $made tielo] findITerm L] connect $low

    set gate [dict get $made icg]
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm GCLK] connect $gclk
    foreach flop [dict get $made sdff] {
        [$flop findITerm CLK] connect $gclk
    }
    dict for {kind insts} $made {
        foreach inst $insts {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" || ![$iterm isInputSignal]} continue
                $iterm connect [expr {$kind in $spare_tie_high_kinds ? $high : $low}]
            }
            $inst setDoNotTouch 1
        }
    }
    foreach net [list $high $low $gclk] {
        $net setDoNotTouch 1
    }
    lappend islands [list $label [format %.2f [expr {double($ix) / $dbu}]] [format %.2f [expr {double($iy) / $dbu}]]]
    incr index
}

foreach island $islands {
    puts "spares: island [lindex $island 0] at [lindex $island 1] [lindex $island 2] um"
}
puts [format "spares: %d islands, %d cells, %.2f by %.2f um each" \
    $index $cells [expr {double($island_width) / $dbu}] [expr {double($island_height) / $dbu}]]
