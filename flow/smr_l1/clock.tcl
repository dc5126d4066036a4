# ----------------------------------------------------------------------------
# clock.tcl : clock trunk and tree settings of smr_l1
# ----------------------------------------------------------------------------

# ============================================================================
# Tree
# ============================================================================

# SLVT cells from the start, so that repair does not swap the tree's cells
# after the regions are balanced.
set clock_port       clk
set clock_layers     M4-M7
set clock_wire_layer M5
set clock_root_cell  BUFx12f_ASAP7_75t_SL
set clock_cells      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew   30

# ============================================================================
# Tree cells
# ============================================================================

proc tree_cell {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# spare cells keep their place, master and connections
proc spare {inst} {
    string match spare_* [$inst getName]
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
# the rail is fed from one side only. Each clock cell is therefore placed on
# the nearest VDD strap of its own row when it is made, and the tree
# builder's cells right after each tree is built.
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

proc place_on_strap {inst} {
    global strap_cache
    if {![info exists strap_cache]} {
        set strap_cache [strap_columns]
    }
    move_onto_strap $inst $strap_cache
}

proc clock_cell {inst} {
    if {[spare $inst]} {
        return 0
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    if {![tree_cell $inst]} {
        return 0
    }
    set net [[$inst findITerm Y] getNet]
    expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}
}

proc clock_cells_onto_straps {} {
    set moved 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![clock_cell $inst]} continue
        incr cells
        incr moved [place_on_strap $inst]
    }
    puts "clock cells on straps: $moved of $cells moved onto an M5 strap"
}

# ============================================================================
# SRAM clock pins
# ============================================================================

set sram_gate_cell  ICGx8DC_ASAP7_75t_SL
set sram_clock_cell BUFx12f_ASAP7_75t_SL
set sram_clock_gap  3.0

# The SRAMs' write pins need 50 ps of hold, while their write paths keep
# about 300 ps of setup slack at SS and their read hold 140 ps at FF. Their
# rclk and wclk pins are therefore taken off their buffer group's gate
# before the tree and driven by a copy of that gate, with the same enable,
# which hangs on a trunk of its own from the clock pin. The macros stay
# behind a gate, because a free clock would add about 7 mW.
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

# a gate whose output drives the SRAM clock buffers
proc sram_gate {inst} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [string match clkbuf_sram_* [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each SRAM gate stands at the centroid of its SRAM clock pins. Each pin gets
# a buffer of its own beside the gate, so that the long wire to the macro
# loads that buffer alone. The buffers stand two abreast and 3 um apart on
# rows 3 um apart. Returns the SRAM gates and the buffers.
proc clone_sram_gates {detached} {
    global sram_gate_cell sram_clock_cell sram_clock_gap
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $sram_gate_cell]
    set step [to_dbu $sram_clock_gap]
    set buffers {}
    set groups [dict create]
    foreach entry $detached {
        lassign $entry iterm name
        dict lappend groups $name $iterm
    }
    set clones {}
    dict for {name iterms} $groups {
        set gate [net_driver [$block findNet $name]]
        if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "sram clock: $name has no clock gate"
        }
        # The copy takes the registers and the gate's place, and the gate
        # itself the SRAMs. The equivalence check accepts copies of a gate
        # on registers, not on macros.
        set label [string map {\\ "" [ _ ] _ . _} [$gate getName]]
        set copy [odb::dbInst_create $block $master clkgate_$label]
        foreach pin {ENA SE CLK} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set box [$gate getBBox]
        $copy setLocation [$box xMin] [$box yMin]
        $copy setPlacementStatus PLACED
        [$gate findITerm GCLK] disconnect
        [$gate findITerm CLK] disconnect
        [$copy findITerm GCLK] connect [$block findNet $name]
        set clone $gate
        set net [clock_net $block clknet_sram_$label]
        [$clone findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lassign [iterm_center $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $iterms]
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        $clone setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $clone setPlacementStatus PLACED
        place_on_strap $clone

        # one buffer for each pin, two abreast beside the copy
        set index 0
        foreach iterm $iterms {
            set pin_label [string map {\\ "" [ _ ] _ . _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
            set buffer [place_clock_cell $block $sram_clock_cell clkbuf_sram_$pin_label \
                [expr {$x + ($index % 2) * $step}] [expr {$y + ($index / 2 - 1) * $step}]]
            set pin_net [clock_net $block clknet_sram_$pin_label]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $pin_net
            $iterm connect $pin_net
            lappend buffers [$buffer getName]
            incr index
        }
        lappend clones $clone
        puts [format "sram clock: %s on %d SRAM pins at %.2f %.2f, its copy on the registers" [$gate getName] $count \
            [to_um [expr {$sum_x / $count}]] [to_um [expr {$sum_y / $count}]]]
    }
    return [list $clones $buffers]
}

# ============================================================================
# Trunk
# ============================================================================

set trunk_root_cell     BUFx24_ASAP7_75t_L
set trunk_region_cell   BUFx16f_ASAP7_75t_L
set trunk_sram_cell     BUFx24_ASAP7_75t_L
set trunk_repeater_cell BUFx16f_ASAP7_75t_L
set trunk_root_inset    2.0
set trunk_sram_gap      1.62
set trunk_branch_limit  120

proc to_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The rectangle's four quarters: lane 0's downward engine and the input
# slice in the west half, the row-sweep engines and belief unit in the east.
proc clock_region {x y} {
    set die [[ord::get_db_block] getDieArea]
    set half_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set half_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set side [expr {$y >= $half_y ? "n" : "s"}]
    append side [expr {$x >= $half_x ? "e" : "w"}]
    return $side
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
    place_on_strap $inst
    return $inst
}

proc clock_net {block name} {
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

# Each clock gate goes to the centroid of the registers it drives, so that
# its output net stays inside its own group. It drives the first level of
# its tree, so it takes the strongest gate of the library.
set clock_gate_cell ICGx8DC_ASAP7_75t_SL

proc place_clock_gates {} {
    global clock_gate_cell
    set strong [[ord::get_db] findMaster $clock_gate_cell]
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || [spare $inst]} continue
        $inst swapMaster $strong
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
        place_on_strap $inst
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

proc pins_centroid {pins} {
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [inst_center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

# The trunk runs from the clock pin on the south edge to one tap for each
# region, which stands on its sinks' centroid. The tap of the north-west
# region, over 160 um away, stands at the branch limit on the way to its
# centroid and drives its region's tree over the rest, which saves a
# repeater's stage. The tree builder then builds only below the region taps
# and the clock gates. A second buffer on the pin feeds the SRAM gates.
proc build_clock_trunk {port_name sram_gates} {
    global trunk_root_cell trunk_region_cell trunk_root_inset trunk_branch_limit \
        trunk_sram_cell trunk_sram_gap
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set port_net [$port getNet]
    set port_box [$port getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set core [$block getCoreArea]

    set regions [region_sinks $port_net]

    # root and SRAM trunk beside the pin
    set root_y [expr {[$core yMin] + [to_dbu $trunk_root_inset]}]
    set root [place_clock_cell $block $trunk_root_cell clktrunk_root $port_x $root_y]
    set sram [place_clock_cell $block $trunk_sram_cell clktrunk_sram $port_x \
        [expr {$root_y + [to_dbu $trunk_sram_gap]}]]
    set root_net [clock_net $block clknet_trunk_root]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
    }
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $root_net
    [$sram findITerm A] connect $port_net
    [$sram findITerm Y] connect [clock_net $block clknet_trunk_sram]
    set ::sram_gate_hooks $sram_gates
    puts [format "clock trunk: pin at %.2f um, root at %.2f %.2f" [to_um $port_x] [to_um $port_x] [to_um $root_y]]

    set nets {}
    set cells [list clktrunk_root clktrunk_sram]
    dict for {region entry} $regions {
        lassign $entry iterms weight x y
        set branch [to_um [expr {abs($x - $port_x) + abs($y - $root_y)}]]
        if {$branch > $trunk_branch_limit} {
            set share [expr {$trunk_branch_limit / $branch}]
            set x [expr {$port_x + ($x - $port_x) * $share}]
            set y [expr {$root_y + ($y - $root_y) * $share}]
        }
        set x [expr {round($x)}]
        set y [expr {round($y)}]
        set buffer [place_clock_cell $block $trunk_region_cell clktrunk_$region $x $y]
        set net [clock_net $block clknet_region_$region]
        [$buffer findITerm A] connect $root_net
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm connect $net
        }
        lappend nets [$net getName]
        lappend cells clktrunk_$region
        puts [format "clock trunk: region %s, %d sinks (%d registers), tap at %.2f %.2f, branch %.2f um" \
            $region [llength $iterms] $weight [to_um $x] [to_um $y] \
            [to_um [expr {abs($x - $port_x) + abs($y - $root_y)}]]]
    }
    return [list $nets $cells]
}

# The tree builder puts a root buffer of its own behind each gate and each
# region tap, which adds a stage. The gate or tap drives the tree's first
# level in its place.
proc merge_tree_roots {nets} {
    set block [ord::get_db_block]
    set removed {}
    foreach name $nets {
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

# Output nets of the registers' clock gates, which get trees of their own
proc clock_gate_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && ![sram_gate $inst] && ![spare $inst]} {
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
        if {[spare $inst]} {
            continue
        } elseif {[tree_cell $inst] || [string match ICG* $master]} {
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

# A chain of buffers ahead of a branch's input pin, beside the pin. Spread
# back towards the driver, it would shorten the driver's wire and speed up
# the other branches of the same driver.
set clock_delay_step 0.05

proc insert_branch_delay {load cell count label} {
    global clock_delay_step
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [inst_center [net_driver [$load getNet]]] from_x from_y
    lassign [inst_center [$load getInst]] to_x to_y
    set added {}
    for {set index 1} {$index <= $count} {incr index} {
        set share [expr {$clock_delay_step * $index}]
        set x [expr {($to_x + ($from_x - $to_x) * $share) / double($dbu)}]
        set y [expr {($to_y + ($from_y - $to_y) * $share) / double($dbu)}]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [sta::db_to_sta_pin $load] \
            -location [list $x $y] -buffer_name clkdelay_${label}_$index \
            -net_name clknet_delay_${label}_$index]
        if {[catch {sta::sta_to_db_inst $buffer} inst]} {
            set inst $buffer
        }
        place_on_strap $inst
        set load [$inst findITerm A]
        lappend added $inst
    }
    return $added
}

proc remove_branch_delay {insts} {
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

set clock_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                       BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_balance_tolerance 2.0

# The SRAM gates hang on their trunk once the region trees stand. Gates
# further than the branch limit from the trunk buffer share a repeater
# halfway to their centroid, so that the wire gets no weak buffer later.
proc hook_sram_gates {} {
    global trunk_branch_limit trunk_repeater_cell
    set block [ord::get_db_block]
    set sram_net [$block findNet clknet_trunk_sram]
    lassign [inst_center [$block findInst clktrunk_sram]] from_x from_y
    set near {}
    set far {}
    foreach gate $::sram_gate_hooks {
        lassign [inst_center $gate] x y
        if {[to_um [expr {abs($x - $from_x) + abs($y - $from_y)}]] > $trunk_branch_limit} {
            lappend far [$gate findITerm CLK]
        } else {
            lappend near [$gate findITerm CLK]
        }
    }
    set repeater_net $sram_net
    set cells {}
    if {[llength $far]} {
        lassign [pins_centroid $far] x y
        set repeater [place_clock_cell $block $trunk_repeater_cell clktrunk_sram_repeater \
            [expr {($x + $from_x) / 2}] [expr {($y + $from_y) / 2}]]
        set repeater_net [clock_net $block clknet_trunk_sram_repeater]
        [$repeater findITerm A] connect $sram_net
        [$repeater findITerm Y] connect $repeater_net
        lappend cells clktrunk_sram_repeater
    }
    foreach iterm [concat $near $far] {
        set gate [$iterm getInst]
        $gate setDoNotTouch 0
        $iterm connect [expr {$iterm in $far ? $repeater_net : $sram_net}]
        $gate setDoNotTouch 1
    }
    puts "sram clock: [llength $near] gates on the SRAM trunk, [llength $far] behind its repeater"
    return $cells
}

# ============================================================================
# Spare clock gates
# ============================================================================

# Each island's spare gate waits off the clock while the trees are built, so
# that the tree builder never meets the fixed spare flip-flops behind it,
# and then takes the nearest leaf of its own region's tree.
proc detach_spare_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![spare $inst] || ![string match ICG* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm CLK]
        $inst setDoNotTouch 0
        $iterm disconnect
        $inst setDoNotTouch 1
        lappend gates $inst
    }
    puts "spare clock: [llength $gates] spare gates taken off the clock"
    return $gates
}

# Leaf nets below a region tap, through its buffers and the registers'
# gates: each with the centres of its register clock pins
proc region_leaves {net} {
    set leaves {}
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[spare $inst]} {
            continue
        } elseif {[tree_cell $inst] || [string match ICG* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend leaves {*}[region_leaves [$out getNet]]
                }
            }
        } elseif {[string match SDFH* $master]} {
            lappend pins [inst_center $inst]
        }
    }
    if {[llength $pins]} {
        lappend leaves [list $net $pins]
    }
    return $leaves
}

# A spare gate takes the leaf of its region, gated or not, whose nearest
# register is nearest to it, and no leaf takes two, so that the added
# wire stays short and no leaf's registers fall late.
proc hook_spare_gates {gates region_nets} {
    set block [ord::get_db_block]
    set leaves [dict create]
    foreach name $region_nets {
        set region [string map {clknet_region_ ""} $name]
        dict set leaves $region [region_leaves [$block findNet $name]]
    }
    set taken [dict create]
    set longest 0
    foreach gate $gates {
        lassign [inst_center $gate] x y
        set best {}
        foreach entry [dict get $leaves [clock_region $x $y]] {
            lassign $entry leaf pins
            if {[dict exists $taken [$leaf getName]]} continue
            foreach pin $pins {
                lassign $pin pin_x pin_y
                set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
                if {$best eq {} || $distance < [lindex $best 0]} {
                    set best [list $distance $leaf]
                }
            }
        }
        lassign $best distance leaf
        dict set taken [$leaf getName] 1
        set longest [expr {max($longest, $distance)}]
        $gate setDoNotTouch 0
        [$gate findITerm CLK] connect $leaf
        $gate setDoNotTouch 1
    }
    puts [format "spare clock: %d spare gates on the nearest free leaf of their region, at most %.1f um from its nearest register" \
        [dict size $taken] [to_um $longest]]
}

# The spare gates' enable is tied low, so timing passes no edge to the spare
# flip-flops. Their gates' clock pins are sinks of the leaves like any other.
proc spare_arrivals {} {
    set sum 0.0
    set count 0
    set latest 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![spare $inst] || ![string match ICG* [[$inst getMaster] getName]]} continue
        set arrival [late_arrival [$inst findITerm CLK]]
        set sum [expr {$sum + $arrival}]
        set latest [expr {max($latest, $arrival)}]
        incr count
    }
    puts [format "spare clock: %d spare gates, clock pin arrival mean %.1f ps, latest %.1f ps" \
        $count [expr {$sum / $count}] $latest]
}

# The trunk's long wires get no buffers from later repairs.
proc protect_trunk_nets {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[string match clknet_trunk_* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
}

# The tree builder balances each region on its own, so the regions' mean
# arrivals at SS differ by up to a stage. Each early region gets the chain
# of delay buffers, of one cell and up to three long, whose measured mean
# comes nearest the latest region's. A chain changes the load of the root,
# and with it the latest region's arrival, so the chains are chosen again
# against the new arrival, round by round.
set clock_balance_rounds 3

proc region_chain {net} {
    set chain {}
    set inst [net_driver $net]
    while {1} {
        set driver [net_driver [[$inst findITerm A] getNet]]
        if {$driver eq "NULL" || ![string match clkdelay_* [$driver getName]]} break
        lappend chain $driver
        set inst $driver
    }
    return $chain
}

proc balance_clock_regions {region_nets} {
    global clock_delay_cells clock_balance_tolerance clock_balance_rounds
    set block [ord::get_db_block]
    unset_dont_touch [get_cells clktrunk_*]
    report_worst_slack -max > /dev/null
    set means [dict create]
    foreach name $region_nets {
        dict set means $name [region_mean [$block findNet $name]]
    }
    set reference [lindex [lsort -real -stride 2 -index 1 -decreasing $means] 0]

    set reference_net [$block findNet $reference]
    for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
        foreach name $region_nets {
            if {$name eq $reference} continue
            set net [$block findNet $name]
            set label [string map {clknet_region_ ""} $name]_$round
            remove_branch_delay [region_chain $net]
            set load [[net_driver $net] findITerm A]
            estimate_parasitics -placement
            set mean [region_mean $net]
            set target [region_mean $reference_net]
            set best [list [expr {$target - $mean}] {} 0 $mean $target]
            foreach cell $clock_delay_cells {
                for {set count 1} {$count <= 3} {incr count} {
                    set trial [insert_branch_delay $load $cell $count $label]
                    estimate_parasitics -placement
                    set trial_mean [region_mean $net]
                    set trial_target [region_mean $reference_net]
                    remove_branch_delay $trial
                    if {abs($trial_target - $trial_mean) < abs([lindex $best 0])} {
                        set best [list [expr {$trial_target - $trial_mean}] $cell $count $trial_mean $trial_target]
                    }
                    if {$trial_mean > $trial_target} break
                }
            }
            lassign $best gap cell count result target
            puts [format "clock balance %d: %s mean %.1f ps, %d of %s added, mean then %.1f ps against %.1f ps" \
                $round $name $mean $count [expr {$cell eq {} ? "none" : $cell}] $result $target]
            if {$count > 0} {
                insert_branch_delay $load $cell $count $label
            }
        }
    }
    estimate_parasitics -placement
    set added {}
    foreach name $region_nets {
        foreach inst [region_chain [$block findNet $name]] {
            lappend added [$inst getName]
        }
        puts [format "clock balance: %s mean %.1f ps" $name [region_mean [$block findNet $name]]]
    }
    return $added
}

# ============================================================================
# Gate trim on the routed tree
# ============================================================================

# On extracted wires the registers' gates still differ by up to 18 ps in
# their mean arrival, more than the placement estimates showed when the
# regions were balanced. A delay cell adds 25 ps or more, too much for
# that, so a gate whose registers arrive early against the mean of all gated
# registers takes the weaker or LVT gate that brings its mean nearest to it.
# Late gates stay as they are.
set clock_trim_cells     {ICGx8DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_L
                          ICGx5p33DC_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_L}
set clock_trim_tolerance 3.0

proc trim_clock_gates {} {
    global clock_trim_cells clock_trim_tolerance
    set block [ord::get_db_block]
    report_worst_slack -max > /dev/null
    set means [dict create]
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || [sram_gate $inst] || [spare $inst]} continue
        set pins [clock_sinks_below [[$inst findITerm GCLK] getNet]]
        set gate_sum 0.0
        foreach iterm $pins {
            set gate_sum [expr {$gate_sum + [late_arrival $iterm]}]
        }
        dict set means [$inst getName] [expr {$gate_sum / [llength $pins]}]
        set sum [expr {$sum + $gate_sum}]
        incr count [llength $pins]
    }
    set target [expr {$sum / $count}]
    set trimmed {}
    dict for {name mean} $means {
        if {$target - $mean <= $clock_trim_tolerance} continue
        set gate [$block findInst $name]
        set net [[$gate findITerm GCLK] getNet]
        set original [[$gate getMaster] getName]
        set best [list $original $mean]
        foreach cell $clock_trim_cells {
            $gate swapMaster [[ord::get_db] findMaster $cell]
            report_worst_slack -max > /dev/null
            set trial [region_mean $net]
            if {abs($target - $trial) < abs($target - [lindex $best 1])} {
                set best [list $cell $trial]
            }
        }
        lassign $best cell result
        $gate swapMaster [[ord::get_db] findMaster $cell]
        puts [format "clock trim: %s mean %.1f ps against %.1f ps, %s, mean then %.1f ps" $name $mean $target $cell $result]
        if {$cell ne $original} {
            lappend trimmed $name
        }
    }
    report_worst_slack -max > /dev/null
    return $trimmed
}

# Single leaves of a gate's tree can still arrive 10 ps or more ahead of
# the registers' mean on extracted wires, although the tree builder saw them
# balanced. Each leaf buffer whose registers' mean is early by more than the
# tolerance takes the LVT or weaker buffer that brings that mean nearest to
# the mean of all registers. Late leaves stay as they are.
set clock_leaf_trim_cells {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                           BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}
set clock_leaf_trim_tolerance 5.0

proc trim_clock_leaves {} {
    global clock_leaf_trim_cells clock_leaf_trim_tolerance
    set block [ord::get_db_block]
    report_worst_slack -max > /dev/null
    set sum 0.0
    set count 0
    set leaves {}
    foreach inst [$block getInsts] {
        if {![tree_cell $inst] || [spare $inst]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]
                    && ![spare [$iterm getInst]]} {
                lappend pins $iterm
            }
        }
        if {[llength $pins] == 0} continue
        set leaf_sum 0.0
        foreach iterm $pins {
            set leaf_sum [expr {$leaf_sum + [late_arrival $iterm]}]
        }
        lappend leaves [list $inst $pins [expr {$leaf_sum / [llength $pins]}]]
        set sum [expr {$sum + $leaf_sum}]
        incr count [llength $pins]
    }
    set target [expr {$sum / $count}]
    set trimmed {}
    foreach leaf $leaves {
        lassign $leaf inst pins mean
        if {$target - $mean <= $clock_leaf_trim_tolerance} continue
        set original [[$inst getMaster] getName]
        set best [list $original $mean]
        foreach cell $clock_leaf_trim_cells {
            $inst swapMaster [[ord::get_db] findMaster $cell]
            report_worst_slack -max > /dev/null
            set trial 0.0
            foreach iterm $pins {
                set trial [expr {$trial + [late_arrival $iterm]}]
            }
            set trial [expr {$trial / [llength $pins]}]
            if {abs($target - $trial) < abs($target - [lindex $best 1])} {
                set best [list $cell $trial]
            }
        }
        lassign $best cell result
        $inst swapMaster [[ord::get_db] findMaster $cell]
        puts [format "clock trim: leaf %s mean %.1f ps against %.1f ps, %s, mean then %.1f ps" \
            [$inst getName] $mean $target $cell $result]
        if {$cell ne $original} {
            lappend trimmed [$inst getName]
        }
    }
    report_worst_slack -max > /dev/null
    return $trimmed
}

