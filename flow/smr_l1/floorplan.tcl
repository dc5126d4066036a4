# ----------------------------------------------------------------------------
# floorplan.tcl : rectangular outline, macros and pins of smr_l1
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# ============================================================================
# Outline
# ============================================================================

# Cell and macro area of the netlist, each flip-flop counted as the scan
# flip-flop that replaces it below; taps come on top.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(DFFHQNx[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> kind flavor]} {
        set master [[ord::get_db] findMaster [dict get $scan_swap $kind]_$flavor]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The core is the die less the margin on each side.
set core_low_x  $core_margin
set core_low_y  $core_margin
set core_high_x [expr {$die_width - $core_margin}]
set core_high_y [expr {$die_height - $core_margin}]
set core_area   [expr {($core_high_x - $core_low_x) * ($core_high_y - $core_low_y)}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f by %.3f um (%.1f um2), core %.1f um2, utilization %.4f" \
    $cell_area $macro_area $die_width $die_height [expr {$die_width * $die_height}] $core_area \
    [expr {($cell_area + $macro_area) / $core_area}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_low_x $core_low_y $core_high_x $core_high_y] \
    -site      $site_name
source $tracks_script

# The router puts a VIA45 on each SRAM pin beside the macro's M4 supply
# rects, and shorts them, while the block holds no V4 obstruction at all
# (2,458 violations). A small one in the die's corner, outside the core,
# turns that off, and the pins are reached on M4 from the west.
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer V4] \
    0 0 [to_dbu $via_keepout] [to_dbu $via_keepout]

# ============================================================================
# Macros
# ============================================================================

# Columns of macros grow west from east_edge, each facing its pins (west
# edge, R0) into the channel beside it. A column fills from the bottom up,
# its first macro at or just below bottom_edge, each on the macro grid.
proc place_columns {names east_edge bottom_edge per_column} {
    global macro_step_x macro_step_y macro_channel macro_gap_y core_low_y core_high_y dbu
    set index 0
    foreach name $names {
        set inst   [[ord::get_db_block] findInst $name]
        set master [$inst getMaster]
        set width  [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        set column [expr {$index / $per_column}]
        set level  [expr {$index % $per_column}]
        set x [expr {$east_edge - $width - $column * ($width + $macro_channel)}]
        if {$level == 0} {
            set y [expr {max([snap_down $bottom_edge $macro_step_y], [snap_up $core_low_y $macro_step_y])}]
        } else {
            set y [snap_up [expr {$y + $height + $macro_gap_y}] $macro_step_y]
        }
        if {$y + $height > $core_high_y} {
            error [format "floorplan: %s would reach %.2f um, over the core's top at %.2f um" $name [expr {$y + $height}] $core_high_y]
        }
        place_macro -macro_name $name -location [list [snap_down $x $macro_step_x] $y] -orientation R0
        $inst setPlacementStatus FIRM
        incr index
    }
    return [snap_down [expr {$east_edge - $width - $column * ($width + $macro_channel)}] $macro_step_x]
}

# Macros by master, then by the groups of setup.tcl
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macro_names [$inst getName]
    }
}
set macro_names [lsort -dictionary $macro_names]

set placed 0
foreach group {sweep down} {
    set members($group) [lsearch -all -inline -regexp $macro_names [dict get $macro_groups $group]]
    incr placed [llength $members($group)]
    puts "floorplan: [llength $members($group)] macros in $group"
}
if {$placed != [llength $macro_names]} {
    error "floorplan: the macro groups do not cover the [llength $macro_names] macros exactly once"
}

# A column of two stands centred on the core's height. The cost and forward
# buffers fill columns from the east edge. The downward buffers' eastern
# column is centred on the die, or a channel west of the others if they
# reach that far.
set macro_width  [expr {double([[[ord::get_db] findMaster $macro_master] getWidth]) / $dbu}]
set macro_height [expr {double([[[ord::get_db] findMaster $macro_master] getHeight]) / $dbu}]
set column_bottom [expr {($core_low_y + $core_high_y - 2 * $macro_height - $macro_gap_y) / 2}]
set sweep_west [place_columns $members(sweep) $core_high_x $column_bottom 2]
set down_east  [expr {min(($die_width + $macro_width) / 2, $sweep_west - $macro_channel)}]
place_columns $members(down) $down_east $column_bottom 2

# ============================================================================
# Taps and keep-outs
# ============================================================================

# Rows are cut a halo from every macro, which keeps cells off its edges.
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ============================================================================
# Pins
# ============================================================================

# Pins of the named ports spread evenly, in list order, over one stretch of
# the west edge (south to north) or of the south edge (west to east), each on
# the nearest track of its layer.
proc place_pin_row {ports edge from to} {
    global pin_layer_h pin_layer_v pin_track_offset pin_track_pitch
    set step [expr {($to - $from) / [llength $ports]}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$pin_track_offset + round(($along - $pin_track_offset) / $pin_track_pitch) * $pin_track_pitch}]
        if {$edge eq "west"} {
            place_pin -pin_name $port -layer $pin_layer_h -location [list 0 $along] -force_to_die_boundary
        } else {
            place_pin -pin_name $port -layer $pin_layer_v -location [list $along 0] -force_to_die_boundary
        }
        incr index
    }
}

proc bits {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# cost stream on the west edge, the handshake at its middle
set middle_y  [expr {$die_height / 2.0}]
set handshake {s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tready}
place_pin_row [bits s_axis_tdata 0 63]   west $core_low_y [expr {$middle_y - 2}]
place_pin_row $handshake                 west [expr {$middle_y - 2}] [expr {$middle_y + 2}]
place_pin_row [bits s_axis_tdata 64 127] west [expr {$middle_y + 2}] $core_high_y

# Clock under the centre of the die, reset and scan west of it, the label
# stream and status east of it.
set clock_x [expr {$die_width / 2.0}]
set outputs [concat [bits m_axis_tdata 0 15] m_axis_tlast m_axis_tvalid m_axis_tready sts_busy err_cfg err_row]
set scan    [concat scan_en [bits scan_in 0 15] [bits scan_out 0 15]]
set south_pins_low  [expr {$clock_x - 20}]
set south_pins_high [expr {$clock_x + 14}]
place_pin_row $scan    south $south_pins_low [expr {$clock_x - 4}]
place_pin_row rst_n    south [expr {$clock_x - 4}] [expr {$clock_x - 2}]
place_pin_row clk      south [expr {$clock_x - 1}] [expr {$clock_x + 1}]
place_pin_row $outputs south [expr {$clock_x + 2}] $south_pins_high

# ============================================================================
# Routing layers
# ============================================================================

set_routing_layers -signal $signal_layers
