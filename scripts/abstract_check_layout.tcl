# ----------------------------------------------------------------------------
# abstract_check_layout.tcl : outline, pins and placement of the LEF abstract
# ----------------------------------------------------------------------------
# Sourced by abstract_check.tcl, with the abstract and the test netlist loaded.

# ============================================================================
# Outline
# ============================================================================

if {[$master getType] ne "BLOCK"} {
    problem "$design has class [$master getType], not BLOCK"
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    problem "size [microns [$master getWidth]] by [microns [$master getHeight]], not the frozen $frozen_width by $frozen_height"
}

# Each metal must cover exactly the outline: of the L three quarters of the
# square and nothing in the notch, together with the OVERLAP layer. A
# rectangle needs no OVERLAP shape, since its size gives its outline.
if {$notched} {
    set outline_area [expr {wide($width) * $height * 3 / 4}]
    set outline_name "the L's"
    set covering_layers {M1 M2 M3 M4 M5 M6 M7 OVERLAP}
} else {
    set outline_area [expr {wide($width) * $height}]
    set outline_name "the rectangle's"
    set covering_layers {M1 M2 M3 M4 M5 M6 M7}
}
set covered [dict create]
foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7 OVERLAP}} {
        problem "obstruction on $layer, which is open to the chip: [box_text $layer $obstruction]"
        continue
    }
    if {[in_notch $obstruction]} {
        problem "obstruction in the notch: [box_text $layer $obstruction]"
    }
    if {![inside_outline $obstruction]} {
        problem "obstruction outside the outline: [box_text $layer $obstruction]"
    }
    dict incr covered $layer [expr {wide([$obstruction xMax] - [$obstruction xMin]) * ([$obstruction yMax] - [$obstruction yMin])}]
}
foreach layer $covering_layers {
    set area [expr {[dict exists $covered $layer] ? [dict get $covered $layer] : 0}]
    if {$area != $outline_area} {
        problem "obstructions on $layer cover [format %.1f [expr {$area / double($dbu * $dbu)}]] um2, not $outline_name [format %.1f [expr {$outline_area / double($dbu * $dbu)}]] um2"
    }
}
set polygons [llength [lmap polygon [$master getPolygonObstructions] {
    if {[[$polygon getTechLayer] getName] ne "OVERLAP"} continue
    set polygon
}]]
if {$notched && $polygons != 1} {
    problem "$polygons OVERLAP polygons, not one"
}

# ============================================================================
# Pins
# ============================================================================

# edges of the outline that hold no pins, north and east, touched by a box
proc closed_edges {box} {
    global width height
    set edges {}
    if {[$box yMax] == $height} {
        lappend edges north
    }
    if {[$box xMax] == $width} {
        lappend edges east
    }
    return $edges
}

# Signal pins lie on the west edge on M4 or the south edge on M5. The supply
# pins are straps on M8 and M9.
set pin_counts [dict create west 0 south 0 supply 0]
set pin_shapes {}
set lef_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set use  [$mterm getSigType]
    set supply [expr {$use in {POWER GROUND}}]
    if {!$supply} {
        lappend lef_pins $name
    }
    set boxes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr boxes
            set layer [[$box getTechLayer] getName]
            set text [box_text $layer $box]
            lappend pin_shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name $text]
            if {[in_notch $box]} {
                problem "pin $name ($text) lies in the notch"
            }
            if {![inside_outline $box]} {
                problem "pin $name ($text) lies outside the outline"
            }
            if {$supply} {
                if {$layer ni {M8 M9}} {
                    problem "supply pin $name ($text) is not on M8 or M9"
                }
                dict incr pin_counts supply
            } elseif {[$box xMin] == 0 && $layer eq "M4"} {
                dict incr pin_counts west
            } elseif {[$box yMin] == 0 && $layer eq "M5"} {
                dict incr pin_counts south
            } elseif {[llength [closed_edges $box]]} {
                problem "pin $name ($text) lies on the [join [closed_edges $box] { and }] edge, where $design has no pins"
            } else {
                problem "pin $name ($text) is off the west edge on M4 and the south edge on M5"
            }
        }
    }
    if {$boxes == 0} {
        problem "pin $name has no shape"
    }
}

# Shapes of two pins on one layer must not touch.
set pin_shapes [lsort -index 0 [lsort -integer -index 1 $pin_shapes]]
set count [llength $pin_shapes]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $pin_shapes $i] layer xmin ymin xmax ymax name text
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $pin_shapes $j] other_layer other_xmin other_ymin other_xmax other_ymax other_name other_text
        if {$other_layer ne $layer || $other_xmin > $xmax} break
        if {$other_name ne $name && $other_ymin <= $ymax && $ymin <= $other_ymax} {
            problem "pin $name ($text) touches pin $other_name ($other_text)"
        }
    }
}

foreach {name use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
        problem "no $use pin $name"
    }
}

foreach port $ports {
    set joined 0
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq $port} {
            set joined 1
        }
    }
    if {!$joined} {
        problem "port $port is missing from the LEF"
    }
}
foreach name $lef_pins {
    if {$name ni $ports} {
        problem "LEF pin $name is no port of $design"
    }
}

# ============================================================================
# Placement
# ============================================================================

# The macro goes into a die with room on every side, R0, on the M4 and M5
# track grid, and the placement must be legal. A faulty abstract stops here.
if {$failures} {
    fail "problems in $lef_file: $failures, so it is not placed"
}
set margin 20.0
set die_x [expr {$frozen_width + 2 * $margin}]
set die_y [expr {$frozen_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_x $die_y] -core_area [list 2 2 [expr {$die_x - 2}] [expr {$die_y - 2}]] \
    -site $site_name
source $tracks_script
place_macro -macro_name u_smr -location [list $margin $margin] -orientation R0
check_placement -verbose

set bbox [$inst getBBox]
puts [format "abstract_check: layout: %s placed at (%s, %s) to (%s, %s), %s" $design \
    [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]] [$inst getOrient]]
puts [format "abstract_check: layout: %d pins on the west edge (M4), %d on the south edge (M5), %d supply shapes" \
    [dict get $pin_counts west] [dict get $pin_counts south] [dict get $pin_counts supply]]
puts "abstract_check: layout: [llength $ports] ports of the test netlist, [llength $lef_pins] signal pins in the LEF"

puts "abstract_check: PASS layout ($lef_file)"
