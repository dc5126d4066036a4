# ----------------------------------------------------------------------------
# clock.tcl : clock tree settings and SRAM clock pins of smr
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
set sram_clock_cell  BUFx8_ASAP7_75t_L
set sram_clock_gap   3.0

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before their flip-flops. Their rclk and wclk pins are therefore taken
# off before the tree and hung on the nearest leaf of their gate's tree after.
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

proc tree_cell {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# leaf nets of the tree below a net: those that drive a register
proc tree_leaves {net} {
    set leaves {}
    set drives_sink 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[tree_cell $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend leaves {*}[tree_leaves [$out getNet]]
                }
            }
        } else {
            set drives_sink 1
        }
    }
    if {$drives_sink} { lappend leaves $net }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Each pin gets a buffer of its own beside the macro, driven from the net
# above the nearest leaf, so that it sits at the level of the leaf cells.
proc attach_sram_clocks {detached cell spacing} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set step [expr {round($spacing * [$block getDbUnitsPerMicron])}]
    foreach entry $detached {
        lassign $entry iterm name
        set macro [$iterm getInst]
        lassign [$iterm getAvgXY] found x y
        set root [$block findNet $name]
        set parent $root
        set best_distance -1
        foreach leaf [tree_leaves $root] {
            set driver [net_driver $leaf]
            if {$driver eq "NULL" || ![tree_cell $driver]} continue
            lassign [$driver getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set parent [[$driver findITerm A] getNet]
                set best_distance $distance
            }
        }

        set box [$macro getBBox]
        set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
        set label [string map {\\ "" [ _ ] _ . _} [$macro getName]]_[[$iterm getMTerm] getName]
        set buffer [odb::dbInst_create $block $master clkbuf_sram_$label]
        set net [odb::dbNet_create $block clknet_sram_$label]
        $net setSigType CLOCK
        $buffer setLocation [expr {$x + $side * $step}] $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        puts "sram clock: [$macro getName]/[[$iterm getMTerm] getName] from [$parent getName]"
    }
}
