# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location after global placement
# ----------------------------------------------------------------------------
# One serpentine order over the whole block, in bands of scan_band from south
# to north, is cut into scan_chains chains whose lengths differ by one at
# most. Each SI takes the QN of the flip-flop before it, so a chain inverts
# at every stage.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# A cell whose outputs drive nothing goes, and so in turn do the drivers
# that fed only it (the tie cell and buffers behind a tied-off port).
proc remove_unloaded {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {[llength [$net getITerms]] == [llength $drivers] && [llength [$net getBTerms]] == 0} {
            foreach driver $drivers {
                remove_unloaded $driver
            }
        }
    }
}

# ============================================================================
# Order
# ============================================================================

set band [expr {round($scan_band * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $along [$inst getName] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
set total [llength $flops]

# ============================================================================
# Chains
# ============================================================================

set buffer [[ord::get_db] findMaster $scan_buffer]
set lengths {}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
    lappend lengths [expr {$last - $first + 1}]

    set source [port_net $block "scan_in\[$chain\]"]
    foreach item [lrange $flops $first $last] {
        set inst [lindex $item 3]
        [$inst findITerm SI] connect $source
        set output [$inst findITerm QN]
        set source [$output getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block [$inst getName].scan_out]
            $output connect $source
        }
    }

    # The RTL ties scan_out low: its driver goes, and a buffer of the chain's
    # last QN drives the port.
    set port_net [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_unloaded $driver
    }
    set port_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$port_buffer findITerm A] connect $source
    [$port_buffer findITerm Y] connect $port_net
    lassign [[lindex $flops $last 3] getLocation] x y
    $port_buffer setLocation $x $y
    $port_buffer setPlacementStatus PLACED
}

puts "scan: $total flip-flops in $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
