# ----------------------------------------------------------------------------
# abstract_check_neighbour.tcl : neighbouring blocks, nets routed beside them
# ----------------------------------------------------------------------------
# Sourced by abstract_check.tcl, with the abstract and the test netlist loaded.
# CHECK_REPORT names the router's violation report.

# ============================================================================
# Settings
# ============================================================================

# Test abstracts of the neighbours, as position, instance and macro, each
# read from tests/cases/<macro>.lef. smr's block fills its notch, and the
# blocks of smr_l1 abut its west and south edges.
set frames {
    smr    {notch {u_neighbour notch_neighbour}}
    smr_l1 {west {u_west l1_west_neighbour} south {u_south l1_south_neighbour}}
}
if {![dict exists $frames $design]} {
    fail "neighbour: no test neighbours of $design"
}

# margin all round the blocks for the chip's wires and ports
set neighbour_margin 10.0

# pins in the sample on each of the two pin edges, router threads, and
# the detailed router's iterations: a clean route of so few nets needs one,
# and violations left after these fail the check.
set sample_size      6
set route_threads    4
set route_iterations 4

if {$report_file eq ""} {
    fail "neighbour: CHECK_REPORT names no file for the router's report"
}

proc box_list {layer xmin ymin xmax ymax} {
    return [list $layer $xmin $ymin $xmax $ymax]
}

proc list_text {shape} {
    lassign $shape layer xmin ymin xmax ymax
    return "$layer [microns $xmin] [microns $ymin] [microns $xmax] [microns $ymax]"
}

# ============================================================================
# The neighbours' abstracts
# ============================================================================

# A block in the notch fills it exactly; a block on an edge runs its whole
# length, with a depth of its own.
set neighbours [dict create]
foreach {position entry} [dict get $frames $design] {
    lassign $entry instance macro
    set lef [need_file tests/cases/$macro.lef]
    read_lef $lef
    set neighbour_master [[ord::get_db] findMaster $macro]
    if {$neighbour_master eq "NULL"} {
        fail "neighbour: $lef holds no macro $macro"
    }
    if {[$neighbour_master getType] ne "BLOCK"} {
        fail "neighbour: $macro has class [$neighbour_master getType], not BLOCK"
    }
    set neighbour_width  [$neighbour_master getWidth]
    set neighbour_height [$neighbour_master getHeight]
    set size_text "[microns $neighbour_width] by [microns $neighbour_height] um"
    if {$position eq "notch" && ($neighbour_width != $half || $neighbour_height != $half)} {
        fail "neighbour: $macro is $size_text, not the notch's [microns $half] by [microns $half] um"
    } elseif {$position eq "west" && $neighbour_height != $height} {
        fail "neighbour: $macro is $size_text, not as high as the west edge of $design, [microns $height] um"
    } elseif {$position eq "south" && $neighbour_width != $width} {
        fail "neighbour: $macro is $size_text, not as wide as the south edge of $design, [microns $width] um"
    }
    dict set neighbours $instance [list $position $neighbour_master]
}
set instances [dict keys $neighbours]
set neighbour_names [join $instances " and "]

# ============================================================================
# Floorplan: the block and its neighbours
# ============================================================================

# The blocks on the west and south edges stand inside the margin, beside
# the block.
set west_room  0.0
set south_room 0.0
dict for {instance entry} $neighbours {
    lassign $entry position neighbour_master
    if {$position eq "west"} {
        set west_room [microns [$neighbour_master getWidth]]
    } elseif {$position eq "south"} {
        set south_room [microns [$neighbour_master getHeight]]
    }
}

# The block goes R0 onto the track grid of its pins, as in the layout step.
set die_x [expr {$frozen_width + $west_room + 2 * $neighbour_margin}]
set die_y [expr {$frozen_height + $south_room + 2 * $neighbour_margin}]
initialize_floorplan -die_area [list 0 0 $die_x $die_y] \
    -core_area [list 2 2 [expr {$die_x - 2}] [expr {$die_y - 2}]] -site $site_name
source $tracks_script
place_macro -macro_name u_smr -orientation R0 \
    -location [list [expr {$neighbour_margin + $west_room}] [expr {$neighbour_margin + $south_room}]]
if {[$inst getOrient] ne "R0"} {
    fail "neighbour: u_smr is placed [$inst getOrient], not R0"
}
set smr_box [$inst getBBox]
set smr_x [$smr_box xMin]
set smr_y [$smr_box yMin]

# Each neighbour goes exactly against the block: in the notch its
# south-west corner onto the inner notch corner, on an edge its facing edge
# onto that edge, from corner to corner. place_macro compares bounding
# boxes, and smr's bounding box covers the notch, so it is told to allow
# that; check_placement does not compare two blocks at all. The overlap is
# judged on the shapes of the abstract below.
set neighbour_boxes [dict create]
dict for {instance entry} $neighbours {
    lassign $entry position neighbour_master
    set neighbour_width  [$neighbour_master getWidth]
    set neighbour_height [$neighbour_master getHeight]
    switch $position {
        notch {
            set nx0 [expr {$smr_x + $half}]
            set ny0 [expr {$smr_y + $half}]
            set against "both notch edges"
            set wrong "in the notch of u_smr"
        }
        west {
            set nx0 [expr {$smr_x - $neighbour_width}]
            set ny0 $smr_y
            set against "the west edge"
            set wrong "against the west edge of u_smr"
        }
        south {
            set nx0 $smr_x
            set ny0 [expr {$smr_y - $neighbour_height}]
            set against "the south edge"
            set wrong "against the south edge of u_smr"
        }
    }
    set neighbour [odb::dbInst_create $block $neighbour_master $instance]
    place_macro -macro_name $instance -orientation R0 -exact -allow_overlap \
        -location [list [microns $nx0] [microns $ny0]]
    set neighbour_box [$neighbour getBBox]
    set box [list [$neighbour_box xMin] [$neighbour_box yMin] [$neighbour_box xMax] [$neighbour_box yMax]]
    if {$box ne [list $nx0 $ny0 [expr {$nx0 + $neighbour_width}] [expr {$ny0 + $neighbour_height}]]} {
        lassign $box x0 y0 x1 y1
        fail "neighbour: $instance lies at ([microns $x0], [microns $y0]) to ([microns $x1], [microns $y1]), not $wrong"
    }
    lassign $box x0 y0 x1 y1
    puts [format "abstract_check: neighbour: %s placed at (%s, %s) to (%s, %s), against %s of %s at (%s, %s)" \
        [$neighbour_master getName] [microns $x0] [microns $y0] [microns $x1] [microns $y1] $against $design \
        [microns $smr_x] [microns $smr_y]]
    dict set neighbour_boxes $instance $box
}

# ============================================================================
# Overlap of the abstract with the neighbours
# ============================================================================

# Area shared by two boxes of four numbers each, as width and height, both
# positive only if they overlap.
proc overlap_of {first second} {
    lassign $first x0 y0 x1 y1
    lassign $second other_x0 other_y0 other_x1 other_y1
    return [list [expr {min($x1, $other_x1) - max($x0, $other_x0)}] [expr {min($y1, $other_y1) - max($y0, $other_y0)}]]
}

# The neighbours must not overlap each other.
foreach first $instances {
    foreach second [lrange $instances [lsearch $instances $first]+1 end] {
        lassign [overlap_of [dict get $neighbour_boxes $first] [dict get $neighbour_boxes $second]] overlap_x overlap_y
        if {$overlap_x > 0 && $overlap_y > 0} {
            fail "neighbour: $first overlaps $second by [microns $overlap_x] by [microns $overlap_y] um"
        }
    }
}

# Every obstruction of the block, on the metals and OVERLAP (a polygon comes
# as boxes), and every pin shape, in chip coordinates, must stay out of the
# neighbours; touching their edges is allowed.
set smr_shapes {}
foreach obstruction [$master getObstructions] {
    lappend smr_shapes [list obstruction [[$obstruction getTechLayer] getName] \
        [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend smr_shapes [list "pin [$mterm getName]" [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set compared 0
set overlaps 0
set overlapped {}
foreach shape $smr_shapes {
    lassign $shape kind layer xmin ymin xmax ymax
    incr compared
    set xmin [expr {$xmin + $smr_x}]
    set xmax [expr {$xmax + $smr_x}]
    set ymin [expr {$ymin + $smr_y}]
    set ymax [expr {$ymax + $smr_y}]
    dict for {instance box} $neighbour_boxes {
        lassign [overlap_of [list $xmin $ymin $xmax $ymax] $box] overlap_x overlap_y
        if {$overlap_x > 0 && $overlap_y > 0} {
            incr overlaps
            if {$instance ni $overlapped} {
                lappend overlapped $instance
            }
            problem "neighbour: $kind of u_smr ([list_text [box_list $layer $xmin $ymin $xmax $ymax]])\
                overlaps $instance by [microns $overlap_x] by [microns $overlap_y] um"
        }
    }
}
if {$compared == 0} {
    fail "neighbour: $lef_file gives $design no shape to compare"
}
if {$overlaps} {
    fail "neighbour: u_smr overlaps [join $overlapped { and }] with $overlaps\
        [expr {$overlaps == 1 ? "shape" : "shapes"}], so no net is routed"
}
puts "abstract_check: neighbour: no overlap, $compared shapes of u_smr (obstructions and pins) stay out of $neighbour_names"

# ============================================================================
# Nets: a sample of the block's pins on each edge
# ============================================================================

# The west pins (M4) in order of y and the south pins (M5) in order of x.
set west_pins {}
set south_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M4" && [$box xMin] == 0} {
                lappend west_pins [list [$box yMin] [$mterm getName]]
            } elseif {$layer eq "M5" && [$box yMin] == 0} {
                lappend south_pins [list [$box xMin] [$mterm getName]]
            }
        }
    }
}

# $count pins spread evenly over the list, its first and last included
proc sample {pins count} {
    set pins [lsort -integer -index 0 [lsort -unique -index 1 $pins]]
    set total [llength $pins]
    set picked {}
    for {set i 0} {$i < $count} {incr i} {
        lappend picked [lindex $pins [expr {round($i * ($total - 1.0) / ($count - 1))}] 1]
    }
    return $picked
}

foreach {edge pins} [list west $west_pins south $south_pins] {
    set unique [llength [lsort -unique -index 1 $pins]]
    if {$unique < $sample_size} {
        fail "neighbour: $unique pins of $design on the $edge edge, fewer than the sample of $sample_size"
    }
}
set west_sample  [sample $west_pins $sample_size]
set south_sample [sample $south_pins $sample_size]
set sample [concat $west_sample $south_sample]
puts "abstract_check: neighbour: west pins (M4) [join $west_sample {, }]"
puts "abstract_check: neighbour: south pins (M5) [join $south_sample {, }]"

# The test netlist wires each port to the pin of its name. Only the sample
# stays wired; the other ports leave the chip with their nets.
foreach name $sample {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$inst findITerm $name] eq "NULL" || [[$inst findITerm $name] getNet] ne [$bterm getNet]} {
        fail "neighbour: no port $name of the test netlist wired to u_smr/$name"
    }
}
set other_nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $sample} {
        lappend other_nets [$bterm getNet]
    }
}
foreach net $other_nets {
    odb::dbNet_destroy $net
}
if {[llength [$block getNets]] != [llength $sample] || [llength [$block getBTerms]] != [llength $sample]} {
    fail "neighbour: [llength [$block getNets]] nets and [llength [$block getBTerms]] ports left, not [llength $sample]"
}

# point $index of $count spread evenly between two coordinates, ends left out
proc spread {from to count index} {
    return [expr {$from + ($index + 1) * ($to - $from) / ($count + 1)}]
}

# smr's sample keeps its ports, placed beyond the neighbour in its notch.
# The sample of a block whose neighbours abut its edges goes to their pins.
set by_position [dict create]
dict for {instance entry} $neighbours {
    dict set by_position [lindex $entry 0] $instance
}
set far_ends [dict create]
if {$notched} {
    lassign [dict get $neighbour_boxes [dict get $by_position notch]] nx0 ny0 nx1 ny1

    # Ports of the west sample go onto the chip's north edge above the
    # neighbour, those of the south sample onto its east edge beside it, so
    # that every net runs round the neighbour. The orders keep the nets from
    # crossing: the highest west pin takes the port nearest to smr's arm.
    set die_x_dbu [expr {round($die_x * $dbu)}]
    set die_y_dbu [expr {round($die_y * $dbu)}]
    set index 0
    foreach name [lreverse $west_sample] {
        set x [microns [expr {round([spread $nx0 $nx1 $sample_size $index])}]]
        place_pin -pin_name $name -layer M5 -location [list $x $die_y] -pin_size {0.024 0.096} \
            -force_to_die_boundary
        incr index
    }
    set index 0
    foreach name [lreverse $south_sample] {
        set y [microns [expr {round([spread $ny0 $ny1 $sample_size $index])}]]
        place_pin -pin_name $name -layer M4 -location [list $die_x $y] -pin_size {0.096 0.024} \
            -force_to_die_boundary
        incr index
    }
    foreach {names edge} [list $west_sample north $south_sample east] {
        foreach name $names {
            set boxes [lmap bpin [[$block findBTerm $name] getBPins] { $bpin getBBox }]
            if {[llength $boxes] != 1} {
                fail "neighbour: port $name has [llength $boxes] pin shapes, not one"
            }
            set box [lindex $boxes 0]
            if {$edge eq "north"} {
                set beyond [expr {[$box yMax] == $die_y_dbu && [$box xMin] >= $nx0 && [$box xMax] <= $nx1}]
            } else {
                set beyond [expr {[$box xMax] == $die_x_dbu && [$box yMin] >= $ny0 && [$box yMax] <= $ny1}]
            }
            if {!$beyond} {
                fail "neighbour: port $name ([microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]]\
                    [microns [$box yMax]]) is not on the $edge edge beyond u_neighbour"
            }
        }
    }
    foreach name $sample {
        dict set far_ends $name [list port $name]
    }
} else {
    # Each sample pin takes the neighbour's pin of the same rank along the
    # edge, so that the nets do not cross, and its port goes.
    foreach {position names} [list west $west_sample south $south_sample] {
        set instance [dict get $by_position $position]
        set neighbour [$block findInst $instance]
        set facing {}
        foreach mterm [[$neighbour getMaster] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set box [[lindex [$mterm getMPins] 0] getBBox]
            lappend facing [list [expr {$position eq "west" ? [$box yMin] : [$box xMin]}] [$mterm getName]]
        }
        if {[llength $facing] != [llength $names]} {
            fail "neighbour: $instance has [llength $facing] signal pins, not [llength $names]"
        }
        foreach name $names item [lsort -integer -index 0 $facing] {
            set pin [lindex $item 1]
            odb::dbBTerm_destroy [$block findBTerm $name]
            [$neighbour findITerm $pin] connect [$block findNet $name]
            dict set far_ends $name [list $instance $pin]
        }
    }
    if {[llength [$block getBTerms]]} {
        fail "neighbour: [llength [$block getBTerms]] ports left, not none"
    }
}

# ============================================================================
# Routing
# ============================================================================

# The blocks are the only obstacles, and the nets take the signal layers of
# the flow. Any error of the routers fails the check.
set_thread_count $route_threads
set_routing_layers -signal $signal_layers
if {[catch {global_route} message]} {
    fail "neighbour: global_route failed: $message"
}
file mkdir [file dirname $report_file]
file delete -force $report_file
if {[catch {detailed_route -output_drc $report_file -droute_end_iter $route_iterations -verbose 1} message]} {
    fail "neighbour: detailed_route failed: $message"
}
if {![file isfile $report_file]} {
    fail "neighbour: detailed_route wrote no report $report_file"
}

# The report gives each violation as a type line, a source line and a box
# line, and nothing else.
set violations 0
set lines 0
set expected type
set channel [open $report_file]
foreach line [split [read $channel] \n] {
    incr lines
    if {$line eq ""} continue
    if {$expected eq "type" && [regexp {^violation type: \S} $line]} {
        incr violations
        set expected srcs
    } elseif {$expected eq "srcs" && [regexp {^\tsrcs: } $line]} {
        set expected bbox
    } elseif {$expected eq "bbox" && [regexp {^\tbbox = \([-0-9., ]+\) - \([-0-9., ]+\) on Layer \S+$} $line]} {
        set expected type
    } else {
        close $channel
        fail "neighbour: unparsed line $lines of $report_file: $line"
    }
}
close $channel
if {$expected ne "type"} {
    fail "neighbour: $report_file ends inside a violation"
}
set router_count [detailed_route_num_drvs]
if {$router_count != $violations} {
    fail "neighbour: the router counts $router_count violations, $report_file lists $violations"
}

# ============================================================================
# Connection of each net
# ============================================================================

# The shapes of a net, on the routing layers, as lists of boxes: one list
# a wire segment, via or patch. A via's boxes stay together, since it joins
# its two metals. The length of the segments goes into the variable named.
proc wire_shapes {wire length_name} {
    upvar $length_name length
    set length 0
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set point {}
    set points [dict create]
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$opcode == $odb::dbWireDecoder_PATH} {
            set layer [$decoder getLayer]
            set point {}
        } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
            set layer [$decoder getLayer]
            set junction [$decoder getJunctionValue]
            if {![dict exists $points $junction]} {
                return -code error "junction $junction before its point"
            }
            set point [dict get $points $junction]
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set next [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            dict set points [$decoder getJunctionId] $next
            if {$point ne ""} {
                set half_width [expr {[$layer getWidth] / 2}]
                lassign $point x0 y0
                lassign $next x1 y1
                set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
                lappend shapes [list [box_list [$layer getName] [expr {min($x0, $x1) - $half_width}] \
                    [expr {min($y0, $y1) - $half_width}] [expr {max($x0, $x1) + $half_width}] \
                    [expr {max($y0, $y1) + $half_width}]]]
            }
            set point $next
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
            if {$point eq ""} {
                return -code error "via without a point"
            }
            set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            dict set points [$decoder getJunctionId] $point
            lassign $point x y
            set boxes {}
            set here 0
            set other ""
            foreach box [$via getBoxes] {
                set box_layer [$box getTechLayer]
                if {[$box_layer getType] ne "ROUTING"} continue
                lappend boxes [box_list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                if {[$box_layer getName] eq [$layer getName]} {
                    set here 1
                } else {
                    set other $box_layer
                }
            }
            if {!$here || $other eq ""} {
                return -code error "via [$via getName] does not join [$layer getName] to another metal"
            }
            lappend shapes $boxes
            set layer $other
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            # A patch is kept in the wire as its opcode (14) and three operands
            # (11), the corners' offsets from the last point; the decoder's
            # Tcl interface does not return them.
            if {$point eq ""} {
                return -code error "patch without a point"
            }
            set index [$decoder getJunctionId]
            set offsets {}
            foreach item {0 1 2 3} code {14 11 11 11} {
                if {$index + $item >= [$wire length] || ([$wire getOpcode [expr {$index + $item}]] & 31) != $code} {
                    return -code error "patch at wire entry $index is not an opcode and three operands"
                }
                lappend offsets [$wire getData [expr {$index + $item}]]
            }
            lassign $point x y
            lassign $offsets dx0 dy0 dx1 dy1
            lappend shapes [list [box_list [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] \
                [expr {$x + $dx1}] [expr {$y + $dy1}]]]
        } elseif {$opcode in [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]} {
            continue
        } else {
            return -code error "wire opcode $opcode, not a path, point, via or patch"
        }
    }
    return $shapes
}

proc touch {boxes others} {
    foreach box $boxes {
        lassign $box layer xmin ymin xmax ymax
        foreach other $others {
            lassign $other other_layer other_xmin other_ymin other_xmax other_ymax
            if {$layer eq $other_layer && $xmin <= $other_xmax && $other_xmin <= $xmax \
                    && $ymin <= $other_ymax && $other_ymin <= $ymax} {
                return 1
            }
        }
    }
    return 0
}

# Group numbers of shapes that touch, joined until nothing changes
proc groups {shapes} {
    set count [llength $shapes]
    set group {}
    for {set i 0} {$i < $count} {incr i} {
        lappend group $i
    }
    set changed 1
    while {$changed} {
        set changed 0
        for {set i 0} {$i < $count} {incr i} {
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set gi [lindex $group $i]
                set gj [lindex $group $j]
                if {$gi != $gj && [touch [lindex $shapes $i] [lindex $shapes $j]]} {
                    set low [expr {min($gi, $gj)}]
                    set group [lmap g $group { expr {$g == $gi || $g == $gj ? $low : $g} }]
                    set changed 1
                }
            }
        }
    }
    return $group
}

# the shapes of an instance's pin in chip coordinates, the instance R0
proc pin_boxes {instance pin} {
    global block
    set placed [$block findInst $instance]
    set x [[$placed getBBox] xMin]
    set y [[$placed getBBox] yMin]
    set boxes {}
    foreach mpin [[[$placed getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes [box_list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $boxes
}

set routed 0
set wire_length 0
foreach name $sample {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        problem "neighbour: net $name is left unrouted"
        continue
    }
    if {[catch {wire_shapes $wire length} shapes]} {
        fail "neighbour: net $name: unparsed wire: $shapes"
    }
    set wire_count [llength $shapes]
    # the two terminals after the wire's shapes: u_smr's pin and the far end
    lappend shapes [pin_boxes u_smr $name]
    lassign [dict get $far_ends $name] far_instance far_pin
    if {$far_instance eq "port"} {
        set terminal {}
        foreach bpin [[$block findBTerm $name] getBPins] {
            foreach box [$bpin getBoxes] {
                lappend terminal [box_list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes $terminal
        set far_text "port $name"
    } else {
        lappend shapes [pin_boxes $far_instance $far_pin]
        set far_text "$far_instance/$far_pin"
    }
    set group [groups $shapes]
    if {[lindex $group $wire_count] != [lindex $group end]} {
        problem "neighbour: net $name is open between u_smr/$name and $far_text"
        continue
    }
    incr routed
    set wire_length [expr {$wire_length + $length}]
}

# ============================================================================
# Result
# ============================================================================

set macro_names [join [lmap {position entry} [dict get $frames $design] {lindex $entry 1}] " and "]
if {$notched} {
    set summary [format "routed %d of %d nets past %s" $routed [llength $sample] $neighbour_names]
    append summary [format " (%d from the north edge to west pins, %d from the east edge to south pins)" \
        [llength $west_sample] [llength $south_sample]]
    set routing "routing past $neighbour_names"
    set pass_text "$macro_names in the notch, [llength $sample] nets routed past it"
} else {
    set summary [format "routed %d of %d nets to %s" $routed [llength $sample] $neighbour_names]
    append summary [format " (%d from west pins to %s, %d from south pins to %s)" [llength $west_sample] \
        [dict get $by_position west] [llength $south_sample] [dict get $by_position south]]
    set routing "routing to $neighbour_names"
    set pass_text "$macro_names on the west and south edges, [llength $sample] nets routed to them"
}
append summary [format ", %.0f um of wire, %d violations" [expr {double($wire_length) / $dbu}] $violations]
puts "abstract_check: neighbour: $summary"
if {$violations} {
    problem "neighbour: $violations router violations, see $report_file"
}
if {$failures} {
    fail "neighbour: problems in $routing: $failures"
}
puts "abstract_check: PASS neighbour ($pass_text, $lef_file)"
