# ----------------------------------------------------------------------------
# clock.tcl : clock trunk and tree settings of smr
# ----------------------------------------------------------------------------

# ============================================================================
# Tree
# ============================================================================

set clock_port       clk
set clock_layers     M4-M7
set clock_wire_layer M5
set clock_root_cell  BUFx12f_ASAP7_75t_L
set clock_cells      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew   30

# ============================================================================
# Tree cells
# ============================================================================

proc tree_cell {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# ============================================================================
# Clock cells on straps
# ============================================================================

# Clock gates and buffers switch every cycle and draw the largest currents of
# any standard cells. Where one stands between two M5 straps, up to 5.4 um of
# M1 and M2 rail carries its current, and at a row that ends at an SRAM halo
# the rail is fed from one side only. In the 1.5 GHz grade each clock cell is
# therefore moved onto the nearest strap of its own row. At 1.35 GHz the
# release layout stays as it is.
set clock_on_straps    [dict get {smr 0 smr_1500 1} $grade]
set clock_strap_layer  M5
set clock_strap_reach  0.5

# Vertical straps of VDD on the strap layer, as {x yMin yMax} in DBU
proc strap_columns {} {
    global clock_strap_layer
    set columns {}
    foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $clock_strap_layer} continue
            if {[$box getDY] <= [$box getDX]} continue
            lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
    }
    return $columns
}

# Row at the height of a point that holds it, or else the nearest one, as
# {xMin yMin xMax yMax} in DBU. A centroid can fall into a macro's halo.
proc row_at {x y} {
    set best {}
    set best_distance {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} continue
        set distance [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
        if {$best eq {} || $distance < $best_distance} {
            set best [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set best_distance $distance
        }
    }
    return $best
}

# Moves a cell onto the nearest strap that crosses its row, unless it stands
# within the reach of one already. Returns 1 when it moved.
proc move_onto_strap {inst columns} {
    global clock_strap_reach
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [row_at $center_x $center_y]
    if {$row eq {}} {
        return 0
    }
    lassign $row low - high -
    set best {}
    foreach column $columns {
        lassign $column x bottom top
        if {$center_y < $bottom || $center_y > $top} continue
        if {$x - $width / 2 < $low || $x + $width / 2 > $high} continue
        if {$best eq {} || abs($x - $center_x) < abs($best - $center_x)} {
            set best $x
        }
    }
    if {$best eq {} || abs($best - $center_x) <= [to_dbu $clock_strap_reach]} {
        return 0
    }
    $inst setLocation [expr {$best - $width / 2}] [$box yMin]
    return 1
}

# Clock gates, SRAM clock buffers and the buffers of the trees. The trunk
# was placed by hand and stays.
proc move_clock_cells_onto_straps {} {
    global clock_on_straps
    if {!$clock_on_straps} {
        return
    }
    set columns [strap_columns]
    set moved 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match clktrunk_* $name]} continue
        set master [[$inst getMaster] getName]
        set clock_cell [string match ICG* $master]
        if {!$clock_cell && [tree_cell $inst]} {
            set net [[$inst findITerm Y] getNet]
            set clock_cell [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
        }
        if {!$clock_cell} continue
        incr cells
        incr moved [move_onto_strap $inst $columns]
    }
    puts "clock cells on straps: $moved of $cells moved onto an M5 strap"
}

# ============================================================================
# SRAM clock pins
# ============================================================================

set sram_clock_cell BUFx8_ASAP7_75t_L
set sram_clock_gap  3.0

# The SRAMs' write pins need about 50 ps of hold at FF, while their read and
# write paths keep close to 400 ps of setup slack at SS. Their rclk and wclk
# pins are therefore taken off before the tree and driven after it from the
# output of their own clock gate, which clocks them ahead of the gate's
# registers. Each pin's buffer stands beside the gate, not the macro, so
# that the long wire to the macro loads that buffer alone and not the
# gate's tree. A gate's buffers stand two abreast and 3 um apart on rows
# 3 um apart. Side by side on one row, at the row's end beside an SRAM's
# halo, they gave the worst static drop of the block.
proc detach_sram_clocks {master} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        foreach pin {rclk wclk} {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lappend detached [list $iterm [$net getName]]
            $iterm disconnect
        }
    }
    return $detached
}

proc attach_sram_clocks {detached cell spacing} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set step [expr {round($spacing * [$block getDbUnitsPerMicron])}]
    set counts [dict create]
    foreach entry $detached {
        lassign $entry iterm name
        set macro [$iterm getInst]
        set gate_net [$block findNet $name]
        lassign [[net_driver $gate_net] getLocation] x y
        set label [string map {\\ "" [ _ ] _ . _} [$macro getName]]_[[$iterm getMTerm] getName]
        set buffer [odb::dbInst_create $block $master clkbuf_sram_$label]
        set net [odb::dbNet_create $block clknet_sram_$label]
        $net setSigType CLOCK
        dict incr counts $name
        set index [expr {[dict get $counts $name] - 1}]

        $buffer setLocation [expr {$x + ($index % 2) * $step}] [expr {$y + ($index / 2 - 1) * $step}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $gate_net
        [$buffer findITerm Y] connect $net
        $iterm connect $net
    }
    puts "sram clock: [llength $detached] pins driven from their gates' outputs"
}

# ============================================================================
# Trunk
# ============================================================================

set trunk_root_cell   BUFx16f_ASAP7_75t_L
set trunk_tap_cell    BUFx24_ASAP7_75t_L
set trunk_region_cell BUFx16f_ASAP7_75t_L
set trunk_root_inset  2.0

proc to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The L is the die less its north-east quarter: the north-west quarter holds
# lane 1, the south-east lane 0, the south-west the downward engines and the
# common units.
proc clock_region {x y} {
    set die [[ord::get_db_block] getDieArea]
    set half_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set half_y [expr {([$die yMin] + [$die yMax]) / 2}]
    if {$y >= $half_y} {
        return nw
    } elseif {$x >= $half_x} {
        return se
    }
    return sw
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_clock_cell {block master_name name x y} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# Each clock gate goes to the centroid of the registers it drives, so that
# its output net stays inside its own group.
proc place_clock_gates {} {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        set count 0
        set sum_x 0
        set sum_y 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [inst_center [$iterm getInst]] x y
            incr count
            incr sum_x $x
            incr sum_y $y
        }
        if {$count == 0} continue
        set master [$inst getMaster]
        $inst setLocation [expr {$sum_x / $count - [$master getWidth] / 2}] \
            [expr {$sum_y / $count - [$master getHeight] / 2}]
        lappend moved [$inst getName] $count
    }
    puts "clock gates: [expr {[llength $moved] / 2}] moved to the centroid of their registers"
    return $moved
}

# Sinks of a clock net by region, with their count and centroid. A clock
# gate counts with the registers behind it, at its own place.
proc region_sinks {net} {
    set regions [dict create]
    set sums [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        lassign [inst_center $inst] x y
        set weight 1
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set weight [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
        }
        set region [clock_region $x $y]
        dict lappend regions $region $iterm
        if {![dict exists $sums $region]} {
            dict set sums $region {0 0.0 0.0}
        }
        lassign [dict get $sums $region] total sum_x sum_y
        dict set sums $region [list [expr {$total + $weight}] \
            [expr {$sum_x + $weight * double($x)}] [expr {$sum_y + $weight * double($y)}]]
    }
    set result [dict create]
    dict for {region iterms} $regions {
        lassign [dict get $sums $region] weight sum_x sum_y
        dict set result $region [list $iterms $weight [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
    }
    return $result
}

# The point whose Manhattan distances to the region centroids are equal, or
# nearest to equal, on a 1 um grid over the core outside the notch
proc equal_branch_point {regions} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set step [to_dbu 1.0]
    set best {}
    for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
        for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
            set inside 1
            foreach blockage [$block getBlockages] {
                set box [$blockage getBBox]
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set inside 0
                }
            }
            if {!$inside} continue
            set distances {}
            dict for {region entry} $regions {
                lassign $entry - - region_x region_y
                lappend distances [expr {abs($region_x - $x) + abs($region_y - $y)}]
            }
            set longest [tcl::mathfunc::max {*}$distances]
            set spread [expr {$longest - [tcl::mathfunc::min {*}$distances]}]
            set score [list $spread $longest]
            if {$best eq {} || [lindex $score 0] < [lindex $best 0] ||
                ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
                set best [list {*}$score $x $y]
            }
        }
    }
    return [lrange $best 2 3]
}

# The trunk runs from the clock pin on the south edge to a tap, and from
# there in branches of equal length to one tap for each region, which stands
# on its sinks' centroid. The centre tap is the point of equal distance to
# the three centroids, a little north of the L's centroid, because the
# registers of the north-west quarter lie further from it than the others.
# The tree builder then builds only below the region taps and the clock
# gates.
proc build_clock_trunk {port_name} {
    global trunk_root_cell trunk_tap_cell trunk_region_cell trunk_root_inset
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set port_net [$port getNet]
    set port_box [$port getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set core [$block getCoreArea]

    set regions [region_sinks $port_net]
    lassign [equal_branch_point $regions] tap_x tap_y

    # root beside the pin
    set root_y [expr {[$core yMin] + [to_dbu $trunk_root_inset]}]
    set root [place_clock_cell $block $trunk_root_cell clktrunk_root $port_x $root_y]
    set tap  [place_clock_cell $block $trunk_tap_cell  clktrunk_tap  $tap_x  $tap_y]
    set root_net [clock_net $block clknet_trunk_root]
    set tap_net  [clock_net $block clknet_trunk_tap]

    foreach iterm [$port_net getITerms] {
        $iterm disconnect
    }
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $root_net
    [$tap findITerm A] connect $root_net
    [$tap findITerm Y] connect $tap_net
    puts [format "clock trunk: pin at %.2f um, root at %.2f %.2f, tap at %.2f %.2f" \
        [to_um $port_x] [to_um $port_x] [to_um $root_y] [to_um $tap_x] [to_um $tap_y]]

    set nets {}
    set cells [list clktrunk_root clktrunk_tap]
    dict for {region entry} $regions {
        lassign $entry iterms weight x y
        set x [expr {round($x)}]
        set y [expr {round($y)}]
        set buffer [place_clock_cell $block $trunk_region_cell clktrunk_$region $x $y]
        set net [clock_net $block clknet_region_$region]
        [$buffer findITerm A] connect $tap_net
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm connect $net
        }
        lappend nets [$net getName]
        lappend cells clktrunk_$region
        puts [format "clock trunk: region %s, %d sinks (%d registers), tap at %.2f %.2f, branch %.2f um" \
            $region [llength $iterms] $weight [to_um $x] [to_um $y] \
            [to_um [expr {abs($x - $tap_x) + abs($y - $tap_y)}]]]
    }
    return [list $nets $cells]
}

# The tree builder puts a root buffer of its own behind each region tap,
# which adds a stage to the trunk. The region tap, which stands on the same
# centroid, drives the tree's first level in its place.
proc merge_tree_roots {region_nets} {
    set block [ord::get_db_block]
    set removed {}
    foreach name $region_nets {
        set net [$block findNet $name]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || ![tree_cell [[lindex $loads 0] getInst]]} {
            puts "clock merge: $name has [llength $loads] loads, left as built"
            continue
        }
        set root [[lindex $loads 0] getInst]
        set out_net [[$root findITerm Y] getNet]
        set moved 0
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $net
            incr moved
        }
        lappend removed [$root getName]
        odb::dbInst_destroy $root
        odb::dbNet_destroy $out_net
        puts "clock merge: $name drives the $moved loads of [lindex $removed end]"
    }
    return $removed
}

# Output nets of the clock gates, which get trees of their own
proc clock_gate_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend nets [[[$inst findITerm GCLK] getNet] getName]
        }
    }
    return $nets
}

# Clock pins of registers and SRAMs below a net, through buffers and gates
proc clock_sinks_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[tree_cell $inst] || [string match ICG* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend pins {*}[clock_sinks_below [$out getNet]]
                }
            }
        } else {
            lappend pins $iterm
        }
    }
    return $pins
}

proc late_arrival {iterm} {
    return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc region_mean {net} {
    set sum 0.0
    set count 0
    foreach iterm [clock_sinks_below $net] {
        set sum [expr {$sum + [late_arrival $iterm]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# A chain of buffers ahead of a region tap, spread from the tap back
# towards the centre tap
proc insert_region_delay {region_buffer cell count label} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [inst_center [$block findInst clktrunk_tap]] tap_x tap_y
    lassign [inst_center $region_buffer] region_x region_y
    set load [$region_buffer findITerm A]
    set added {}
    for {set index 1} {$index <= $count} {incr index} {
        set share [expr {double($index) / ($count + 1)}]
        set x [expr {($region_x + ($tap_x - $region_x) * $share) / double($dbu)}]
        set y [expr {($region_y + ($tap_y - $region_y) * $share) / double($dbu)}]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [sta::db_to_sta_pin $load] \
            -location [list $x $y] -buffer_name clktrunk_delay_${label}_$index \
            -net_name clknet_trunk_delay_${label}_$index]
        if {[catch {sta::sta_to_db_inst $buffer} inst]} {
            set inst $buffer
        }
        set load [$inst findITerm A]
        lappend added $inst
    }
    return $added
}

proc remove_region_delay {insts} {
    foreach inst $insts {
        set in_net  [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $in_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
    }
}

# The tree builder balances each region on its own, so the regions' mean
# arrivals at SS differ by up to a stage. Each early region gets the chain
# of delay buffers, of one cell and up to three long, whose measured mean
# comes nearest the latest region's. A whole stage of the region cell is
# too coarse for that.
set clock_delay_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

proc balance_clock_regions {region_nets} {
    global clock_delay_cells
    set block [ord::get_db_block]
    report_worst_slack -max > /dev/null
    set means [dict create]
    foreach name $region_nets {
        dict set means $name [region_mean [$block findNet $name]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]

    unset_dont_touch [get_cells clktrunk_*]
    set added {}
    foreach name $region_nets {
        set net [$block findNet $name]
        set region_buffer [net_driver $net]
        set label [string map {clknet_region_ ""} $name]
        set best [list [expr {$latest - [dict get $means $name]}] {} 0 [dict get $means $name]]
        if {[lindex $best 0] > 2.0} {
            foreach cell $clock_delay_cells {
                for {set count 1} {$count <= 3} {incr count} {
                    set trial [insert_region_delay $region_buffer $cell $count $label]
                    estimate_parasitics -placement
                    set mean [region_mean $net]
                    remove_region_delay $trial
                    if {abs($latest - $mean) < abs([lindex $best 0])} {
                        set best [list [expr {$latest - $mean}] $cell $count $mean]
                    }
                    if {$mean > $latest} break
                }
            }
        }
        lassign $best gap cell count mean
        puts [format "clock balance: %s mean %.1f ps, %.1f ps early, %d of %s added, mean then %.1f ps" \
            $name [dict get $means $name] [expr {$latest - [dict get $means $name]}] $count \
            [expr {$cell eq {} ? "none" : $cell}] $mean]
        if {$count > 0} {
            foreach inst [insert_region_delay $region_buffer $cell $count $label] {
                lappend added [$inst getName]
            }
        }
    }
    estimate_parasitics -placement
    return $added
}
