# ----------------------------------------------------------------------------
# check_floorplan_l1.tcl : floorplan and scan targets of smr_l1
# ----------------------------------------------------------------------------

set failures 0

proc verdict {name ok detail} {
    global failures
    set detail [string trimright [regsub {,? faults: *$} $detail {}]]
    if {$ok} {
        puts "check $name: pass, $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

# A check that can't run fails, and so does the whole run.
proc stop {detail} {
    puts "FAIL input: $detail"
    exit 1
}

# ============================================================================
# Inputs
# ============================================================================

foreach variable {FLOW_DEF FLOW_FIGURES} {
    if {![info exists ::env($variable)]} { stop "$variable is not set" }
    if {![file isfile $::env($variable)]} { stop "$variable names no file: $::env($variable)" }
}
source flow/lib/settings.tcl
if {[catch {source [settings_file setup.tcl]} message]} { stop "settings: $message" }
if {$design ne "smr_l1"} { stop "the settings are those of $design, not smr_l1" }

# synthesis figures, one name and one number a line
set figures [dict create]
set number 0
set file [open $::env(FLOW_FIGURES)]
foreach line [split [read $file] \n] {
    incr number
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        stop "$::env(FLOW_FIGURES) line $number is not a name and a number: $line"
    }
    dict set figures {*}$line
}
close $file
foreach name {cell_area_um2 registers logic_cells} {
    if {![dict exists $figures $name]} { stop "$::env(FLOW_FIGURES) has no $name" }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {[catch {read_def $::env(FLOW_DEF)} message]} { stop "$::env(FLOW_DEF): $message" }

set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$::env(FLOW_DEF) holds no design" }
if {[$block getName] ne $design} { stop "$::env(FLOW_DEF) holds [$block getName], not $design" }
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# ============================================================================
# Outline
# ============================================================================

# The die is the rectangle of the settings, and the rows fill the core a
# margin inside it.
set die [$block getDieArea]
set core [$block getCoreArea]
set core_low_x  $core_margin
set core_low_y  $core_margin
set core_high_x [expr {$die_width - $core_margin}]
set core_high_y [expr {$die_height - $core_margin}]
set core_area   [expr {($core_high_x - $core_low_x) * ($core_high_y - $core_low_y)}]

set faults {}
if {![[$block getDieAreaPolygon] isRect]} { lappend faults "die not a rectangle" }
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != [dbu $die_width] || [$die yMax] != [dbu $die_height]} {
    lappend faults [format "die %.3f %.3f %.3f %.3f, not 0 0 %.3f %.3f" \
        [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] $die_width $die_height]
}
if {[$core xMin] != [dbu $core_low_x] || [$core yMin] != [dbu $core_low_y]
    || [$core xMax] != [dbu $core_high_x] || [$core yMax] != [dbu $core_high_y]} {
    lappend faults [format "core %.3f %.3f %.3f %.3f, not %.3f um inside the die" \
        [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] $core_margin]
}
# The only routing obstruction is the V4 square in the die's corner that
# keeps the router off the SRAM pins' supply rects.
set corner_obstruction 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "V4" && [$box xMin] == 0 && [$box yMin] == 0
        && [$box xMax] == [dbu $via_keepout] && [$box yMax] == [dbu $via_keepout]} {
        incr corner_obstruction
    }
}
set others [expr {[llength [$block getObstructions]] - $corner_obstruction}]
if {[llength [$block getBlockages]] || $others || $corner_obstruction != 1} {
    lappend faults "[llength [$block getBlockages]] placement blockages, $corner_obstruction V4 corner obstructions, $others other routing blockages"
}
verdict outline [expr {[llength $faults] == 0}] \
    [format "die %.3f by %.3f um, core %.1f um2, faults: %s" [um [$die xMax]] [um [$die yMax]] $core_area $faults]

# ============================================================================
# Utilization
# ============================================================================

set macro_area 0.0
set cell_area  0.0
set scan_growth 0.0
set slvt 0
set logic_cells 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        incr logic_cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    if {![string match spare_* [$inst getName]]
        && [regexp {^SDFH(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> size flavor]} {
        set plain [[ord::get_db] findMaster DFFHQN${size}_$flavor]
        if {$plain eq "NULL"} { stop "no plain twin of [$master getName]" }
        set scan_growth [expr {$scan_growth + $area - [um [$plain getWidth]] * [um [$plain getHeight]]}]
    }
}

# At the start: the synthesized cells with their scan twins, and the macros
set start [expr {([dict get $figures cell_area_um2] + $scan_growth + $macro_area) / $core_area}]
verdict utilization [expr {abs($start - $core_utilization) <= 0.005}] \
    [format "%.1f%% at the start (target %.0f%%), %.1f%% placed with taps and repair" \
        [expr {100 * $start}] [expr {100 * $core_utilization}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# fill, decap and tap cells are no logic, and the final DEF holds SLVT fill
verdict slvt [expr {$logic_cells > 0 && $slvt <= 0.25 * $logic_cells}] \
    [format "%d of %d logic cells SLVT (%.1f%%, at most 25%%), fill, decap and taps left out" \
        $slvt $logic_cells [expr {100.0 * $slvt / max(1, $logic_cells)}]]

# ============================================================================
# Macros
# ============================================================================

set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { lappend names [$inst getName] }
}

# One lane's buffers, cost 2 and forward 3 in the sweep group and downward
# 3. Each macro is upright with its pins west, fixed, inside the core and on
# the macro grid.
set group_sizes {sweep 5 down 3}

set faults {}
set grouped 0
set columns [dict create]
dict for {group size} $group_sizes {
    set members [lsearch -all -inline -regexp $names [dict get $macro_groups $group]]
    if {[llength $members] != $size} { lappend faults "[llength $members] macros in $group, not $size" }
    foreach name $members {
        incr grouped
        set inst [$block findInst $name]
        set box [$inst getBBox]
        if {[$inst getOrient] ne "R0"} { lappend faults "$name [$inst getOrient], pins not west" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name outside the core"
        }
        if {[$box xMin] % [dbu $macro_step_x] || [$box yMin] % [dbu $macro_step_y]} {
            lappend faults [format "%s at %.3f %.3f, off the macro grid" $name [um [$box xMin]] [um [$box yMin]]]
        }
        dict lappend columns [$box xMin] [list $group $name [$box xMax]]
    }
}
if {$grouped != [llength $names] || [llength $names] == 0} { lappend faults "$grouped of [llength $names] macros in groups" }

# Columns from east to west: at most two macros of one group each, the
# cost and forward buffers first and flush with the core's east edge, the
# downward buffers after them. Snapping each column down to the grid can
# take up to one grid step off a channel.
set order {}
set last_west {}
set column_xs [lsort -integer -decreasing [dict keys $columns]]
foreach x $column_xs {
    set members [dict get $columns $x]
    set groups [lsort -unique [lmap member $members {lindex $member 0}]]
    if {[llength $groups] > 1} { lappend faults "column at [um $x] mixes $groups" }
    if {[llength $members] > 2} { lappend faults "column at [um $x] holds [llength $members]" }
    lappend order [lindex $groups 0]
    set east [tcl::mathfunc::max {*}[lmap member $members {lindex $member 2}]]
    if {$last_west ne {} && [um [expr {$last_west - $east}]] < $macro_channel - $macro_step_x} {
        lappend faults [format "channel of %.3f um west of the column at %.3f" [um [expr {$last_west - $east}]] [um $last_west]]
    }
    set last_west $x
}
set sweep_columns [llength [lsearch -all $order sweep]]
if {[lrange $order 0 [expr {$sweep_columns - 1}]] ne [lrepeat $sweep_columns sweep]} {
    lappend faults "columns from the east are $order, downward buffers not west of the others"
}
if {[llength $column_xs] && [lindex $order 0] eq "sweep"} {
    set east [tcl::mathfunc::max {*}[lmap member [dict get $columns [lindex $column_xs 0]] {lindex $member 2}]]
    if {$core_high_x - [um $east] > $macro_step_x} {
        lappend faults [format "east column ends %.3f um short of the core's edge" [expr {$core_high_x - [um $east]}]]
    }
}
verdict macros [expr {[llength $faults] == 0}] \
    "[llength $names] macros in [llength $column_xs] columns, from the east: $order, faults: [lrange $faults 0 5]"

# keep-outs: no cell within the halo of a macro
set faults {}
set halos {}
foreach name $names {
    set box [[$block findInst $name] getBBox]
    lappend halos [list $name [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                              [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach halo $halos {
        lassign $halo name x0 y0 x1 y1
        if {[um [$cell xMax]] > $x0 + 0.001 && [um [$cell xMin]] < $x1 - 0.001
            && [um [$cell yMax]] > $y0 + 0.001 && [um [$cell yMin]] < $y1 - 0.001} {
            lappend faults "[$inst getName] by $name"
        }
    }
}
verdict keepouts [expr {[llength $faults] == 0}] "[llength $faults] cells within $macro_halo um of a macro [lrange $faults 0 3]"

# ============================================================================
# Pins
# ============================================================================

# edge, position along it and layer of a port's pin
proc pin_of {name} {
    global block die
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { return {missing 0 none} }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { return [list "[llength $pins] pins" 0 none] }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} { return [list west [um [expr {([$box yMin] + [$box yMax]) / 2}]] $layer] }
    if {[$box yMin] == [$die yMin]} { return [list south [um [expr {([$box xMin] + [$box xMax]) / 2}]] $layer] }
    if {[$box xMax] == [$die xMax]} { return [list east [um [expr {([$box yMin] + [$box yMax]) / 2}]] $layer] }
    if {[$box yMax] == [$die yMax]} { return [list north [um [expr {([$box xMin] + [$box xMax]) / 2}]] $layer] }
    return [list inside 0 $layer]
}

set faults {}
proc expect_pins {ports edge low high {ordered 0}} {
    upvar faults faults
    set last -1
    foreach port $ports {
        lassign [pin_of $port] side along layer
        if {$side ne $edge || $along < $low || $along > $high} {
            lappend faults [format "%s at %s %.2f, not %s %.1f to %.1f" $port $side $along $edge $low $high]
            continue
        }
        if {$ordered && $along <= $last} { lappend faults "$port out of order" }
        set last $along
    }
}
proc bits {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# The cost stream is in two halves on the west edge, the handshake at its
# middle. The clock stands under the die's centre, reset and scan west of
# it, the label stream and status east of it.
set middle_y [expr {$die_height / 2.0}]
set clock_x  [expr {$die_width / 2.0}]
set outputs  [concat [bits m_axis_tdata 0 15] m_axis_tlast m_axis_tvalid m_axis_tready sts_busy err_cfg err_row]
set scan     [concat scan_en [bits scan_in 0 15] [bits scan_out 0 15]]
expect_pins [bits s_axis_tdata 0 63]   west 0 [expr {$middle_y - 2}] 1
expect_pins [bits s_axis_tdata 64 127] west [expr {$middle_y + 2}] $die_height 1
expect_pins {s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tready} west [expr {$middle_y - 3}] [expr {$middle_y + 3}]
expect_pins clk south [expr {$clock_x - 2}] [expr {$clock_x + 2}]
expect_pins [concat $scan rst_n] south 0 [expr {$clock_x - 1}]
expect_pins $outputs south [expr {$clock_x + 1}] $die_width

# every signal port once, on the layer of its edge
set ports 0
set edges [dict create west 0 south 0 north 0 east 0]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    lassign [pin_of [$bterm getName]] side along layer
    if {[dict exists $edges $side]} { dict incr edges $side }
    if {$side eq "west" && $layer ne $pin_layer_h} { lappend faults "[$bterm getName] on $layer" }
    if {$side eq "south" && $layer ne $pin_layer_v} { lappend faults "[$bterm getName] on $layer" }
    if {$side ni {west south}} { lappend faults "[$bterm getName] on the $side edge" }
}
verdict pins [expr {[llength $faults] == 0 && $ports > 0}] \
    "$ports signal pins, [dict get $edges west] west, [dict get $edges south] south, [dict get $edges north] north, [dict get $edges east] east, faults: [lrange $faults 0 5]"

# ============================================================================
# Scan chains
# ============================================================================

# Loads reached from a net through buffers and inverters that repair added
proc reached {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                if {[string match spare_* [$inst getName]]} {
                    lappend found [list spare $inst]
                } else {
                    lappend found [list flop $inst]
                }
            }
        }
    }
    return $found
}

set faults {}
set lengths {}
set on_chain 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend faults "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    while 1 {
        set next [reached $net]
        if {[llength $next] != 1} {
            lappend faults "chain $chain breaks after $length flip-flops ([llength $next] successors)"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "spare"} {
            lappend faults "chain $chain reaches [$item getName]"
            break
        }
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at $item" }
            break
        }
        incr length
        set net [[$item findITerm QN] getNet]
        if {$length > 100000} { lappend faults "chain $chain loops"; break }
    }
    incr on_chain $length
    lappend lengths $length
}
set flops 0
set plain 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr flops }
    if {[string match DFF* $master]} { incr plain }
}
if {$on_chain != $flops} { lappend faults "$on_chain of $flops scan flip-flops on the chains" }
if {$plain} { lappend faults "$plain flip-flops without scan" }
if {$flops != [dict get $figures registers]} { lappend faults "$flops scan flip-flops for [dict get $figures registers] registers" }
if {[llength $lengths] != $scan_chains} { lappend faults "[llength $lengths] of $scan_chains chains traced" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend faults "lengths from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}

# scan_en reaches every SE of the flip-flops and clock gates, through buffers
# and inverter pairs that repair added
set enabled 0
set inverted 0
set nets [list [[$block findBTerm scan_en] getNet] 0]
while {[llength $nets]} {
    set nets [lassign $nets net parity]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            lappend nets [[$inst findITerm Y] getNet] $parity
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            lappend nets [[$inst findITerm Y] getNet] [expr {!$parity}]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            incr enabled
            incr inverted $parity
        }
    }
}
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr gates }
}
if {$enabled != $flops + $gates || $inverted} {
    lappend faults "scan_en reaches $enabled of [expr {$flops + $gates}] SE pins, $inverted inverted"
}
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest  [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
verdict scan [expr {[llength $faults] == 0}] "[llength $lengths] chains of $shortest to $longest, faults: [lrange $faults 0 4]"

# ============================================================================
# Spare islands
# ============================================================================

# The lattice of the spare placement: the fewest columns and rows over the
# core that keep a cell's sides within the pitch, one island a cell.
set spare_columns [expr {int(ceil(($core_high_x - $core_low_x) / $spare_pitch))}]
set spare_rows    [expr {int(ceil(($core_high_y - $core_low_y) / $spare_pitch))}]
set islands       [expr {$spare_columns * $spare_rows}]

set kinds {}
foreach row $spare_island_rows {
    foreach entry $row { lappend kinds {*}$entry }
}
set south_pins_low  [expr {$clock_x - 20}]
set south_pins_high [expr {$clock_x + 14}]
set channel_edge    [expr {$core_margin + $port_channel_depth}]

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    return [[$iterm getNet] getName]
}

proc overlaps {box others} {
    lassign $box x0 y0 x1 y1
    foreach other $others {
        lassign $other name a0 b0 a1 b1
        if {$x0 < $a1 - 0.001 && $a0 + 0.001 < $x1 && $y0 < $b1 - 0.001 && $b0 + 0.001 < $y1} { return $name }
    }
    return ""
}

# Every island holds its cells under their names and masters, fixed, with
# its own ties and gated clock, outside the SRAM halos and port channels.
set faults {}
set boxes {}
set found 0
set west_beside 0
set south_beside 0
for {set island 0} {$island < $islands} {incr island} {
    set label [format %02d $island]
    set counts [dict create]
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    set members {}
    foreach {kind master} $kinds {
        set n [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$n + 1}]
        set name spare_${label}_${kind}_$n
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name missing"
            continue
        }
        incr found
        dict set members $kind,$n $inst
        if {[[$inst getMaster] getName] ne $master} { lappend faults "$name is [[$inst getMaster] getName]" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "$name not fixed" }
        set box [$inst getBBox]
        set x0 [expr {min($x0, [um [$box xMin]])}]
        set y0 [expr {min($y0, [um [$box yMin]])}]
        set x1 [expr {max($x1, [um [$box xMax]])}]
        set y1 [expr {max($y1, [um [$box yMax]])}]
    }
    if {![dict exists $members tiehi,0] || ![dict exists $members tielo,0] || ![dict exists $members icg,0]} continue
    lappend boxes [list $x0 $y0 $x1 $y1]

    # ties and clock
    set high [net_of [dict get $members tiehi,0] H]
    set low  [net_of [dict get $members tielo,0] L]
    set gate [dict get $members icg,0]
    set gclk [net_of $gate GCLK]
    if {$high ne "spare_${label}_tie_high" || $low ne "spare_${label}_tie_low"} { lappend faults "island $label ties $high $low" }
    foreach pin {ENA SE} {
        if {[net_of $gate $pin] ne $low} { lappend faults "spare_${label}_icg_0/$pin on '[net_of $gate $pin]'" }
    }
    if {[net_of $gate CLK] eq ""} { lappend faults "spare_${label}_icg_0 has no clock" }
    foreach n {0 1} {
        if {![dict exists $members sdff,$n]} continue
        set flop [dict get $members sdff,$n]
        if {[net_of $flop CLK] ne $gclk || $gclk eq ""} { lappend faults "spare_${label}_sdff_$n clock on '[net_of $flop CLK]'" }
        foreach pin {D SE SI} {
            if {[net_of $flop $pin] ne $low} { lappend faults "spare_${label}_sdff_$n/$pin on '[net_of $flop $pin]'" }
        }
    }

    # SRAM halos and port channels: none inside, some beside
    set sram [overlaps [list $x0 $y0 $x1 $y1] $halos]
    if {$sram ne ""} { lappend faults "island $label in the halo of $sram" }
    if {$x0 < $channel_edge || ($y0 < $channel_edge && $x1 > $south_pins_low && $x0 < $south_pins_high)} {
        lappend faults "island $label in a port channel"
    }
    if {$x0 - $channel_edge <= $spare_beside} { incr west_beside }
    if {$y0 - $channel_edge <= $spare_beside && $x1 > $south_pins_low && $x0 < $south_pins_high} { incr south_beside }
}
set named 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { incr named }
}
set expected [expr {$islands * [llength $kinds] / 2}]
if {$named != $expected} { lappend faults "$named cells named spare_* for $expected" }
if {$west_beside == 0} { lappend faults "no island beside the west port channel" }
if {$south_beside == 0} { lappend faults "no island beside the south port channel" }
verdict spares [expr {[llength $faults] == 0}] \
    "$found of $expected island cells in $islands islands, $west_beside islands beside the west port channel, $south_beside beside the south, faults: [lrange $faults 0 4]"

# Every register lies within reach of an island's cells.
set faults {}
set farthest 0.0
set registers 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    incr registers
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set nearest 1e9
    foreach island $boxes {
        lassign $island x0 y0 x1 y1
        set dx [expr {max(0.0, max($x0 - $x, $x - $x1))}]
        set dy [expr {max(0.0, max($y0 - $y, $y - $y1))}]
        set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
    if {$nearest > $spare_reach} { lappend faults [format "%s %.1f um" [$inst getName] $nearest] }
}
verdict spare_reach [expr {[llength $faults] == 0 && $registers > 0}] \
    [format "%d registers, farthest %.1f um from an island (at most %.0f), %d beyond, faults: %s" \
        $registers $farthest $spare_reach [llength $faults] [lrange $faults 0 3]]

# ============================================================================
# Routing layers
# ============================================================================

set faults {}
lassign [split $signal_layers -] low high
if {$low ne "M2" || $high ne "M7"} { lappend faults "signals on $low to $high" }
if {$supply_layers ne {M8 M9}} { lappend faults "supply layers $supply_layers" }
set top [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {!$supply && $level > $top} { lappend faults "[$bterm getName] on [[$box getTechLayer] getName]" }
            if {$supply && [[$box getTechLayer] getName] ni $supply_layers} { lappend faults "[$bterm getName] pin on [[$box getTechLayer] getName]" }
        }
    }
}
set meshes {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set meshes [[$box getTechLayer] getName] 1 }
        }
    }
}
foreach layer $supply_layers {
    if {![dict exists $meshes $layer]} { lappend faults "no supply straps on $layer" }
}
verdict layers [expr {[llength $faults] == 0}] "signals $signal_layers, supply mesh on {$supply_layers}, faults: [lrange $faults 0 4]"

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
