# ----------------------------------------------------------------------------
# check_floorplan.tcl : floorplan and scan targets of a placed smr
# ----------------------------------------------------------------------------
# FLOW_DEF=placed.def FLOW_FIGURES=synth_figures.txt openroad -exit THIS
# Prints one line a check and exits 1 if any fails or can't be judged.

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

# change list of a functional change, one operation a line
set changed [expr {[info exists ::env(CHANGE_LIST)] && $::env(CHANGE_LIST) ne ""}]
set change_operations 0
set change_used  [dict create]
set change_added [dict create]
set change_pins  [dict create]
set change_frees [dict create]
# names as the database holds them, with bus brackets escaped
proc db_name {name} {
    return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

if {$changed} {
    set change_list $::env(CHANGE_LIST)
    if {![file isfile $change_list]} { stop "CHANGE_LIST names no file: $change_list" }
    set number 0
    set file [open $change_list]
    foreach line [split [read $file] \n] {
        incr number
        set fields [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
        if {[llength $fields] == 0} continue
        lassign $fields operation first second
        if {$operation eq "add" && [llength $fields] in {5 6}
            && [string is double -strict [lindex $fields 3]] && [string is double -strict [lindex $fields 4]]} {
            dict set change_added [db_name $first] $second
        } elseif {$operation in {free cut connect} && [llength $fields] == 3
                  && [regexp {^(.+)/([^/]+)$} $first -> name pin]} {
            set name [db_name $name]
            set first $name/$pin
            if {[string match spare_* $name]} { dict set change_used $name 1 }
            dict set change_pins $first 1

            # a pin freed and then connected back to its tie stays on it
            if {$operation eq "free"} { dict set change_frees $first $second }
            if {$operation eq "connect" && [dict exists $change_frees $first]
                && [dict get $change_frees $first] eq $second} { dict unset change_frees $first }
        } else {
            stop "$change_list line $number is no add, free, cut or connect operation: [string trim $line]"
        }
        incr change_operations
    }
    close $file
    if {$change_operations == 0} { stop "$change_list holds no operation" }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {[catch {read_def $::env(FLOW_DEF)} message]} { stop "$::env(FLOW_DEF): $message" }

set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$::env(FLOW_DEF) holds no design" }
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ============================================================================
# Outline
# ============================================================================

set die [$block getDieArea]
set side [um [$die xMax]]
set half [expr {$side / 2.0}]
set notch_core [expr {$half - $core_margin}]
set core_l_area [expr {($side - 2 * $core_margin) ** 2 - $half ** 2}]

verdict outline [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == [$die yMax]}] \
    [format "die %.2f by %.2f um, L core %.1f um2" $side [um [$die yMax]] $core_l_area]

# Overlap with the closed notch, its two edges included
proc in_notch {box} {
    global half
    return [expr {[um [$box xMax]] >= $half && [um [$box yMax]] >= $half}]
}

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
    if {![string match spare_* [$inst getName]] && ![dict exists $change_added [$inst getName]]
        && [regexp {^SDFH(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> size flavor]} {
        set plain [[ord::get_db] findMaster DFFHQN${size}_$flavor]
        if {$plain eq "NULL"} { stop "no plain twin of [$master getName]" }
        set scan_growth [expr {$scan_growth + $area - [um [$plain getWidth]] * [um [$plain getHeight]]}]
    }
}

# At the start: the synthesized cells with their scan twins, and the macros
set start [expr {([dict get $figures cell_area_um2] + $scan_growth + $macro_area) / $core_l_area}]
verdict utilization [expr {abs($start - $core_utilization) <= 0.005}] \
    [format "%.1f%% at the start (target %.0f%%), %.1f%% placed with taps and repair" \
        [expr {100 * $start}] [expr {100 * $core_utilization}] [expr {100 * ($cell_area + $macro_area) / $core_l_area}]]

# fill, decap and tap cells are no logic, and the final DEF holds SLVT fill
verdict slvt [expr {$logic_cells > 0 && $slvt <= 0.25 * $logic_cells}] \
    [format "%d of %d logic cells SLVT (%.1f%%, at most 25%%), fill, decap and taps left out" \
        $slvt $logic_cells [expr {100.0 * $slvt / max(1, $logic_cells)}]]

# ============================================================================
# Notch
# ============================================================================

set inside {}
foreach inst [$block getInsts] {
    if {[in_notch [$inst getBBox]]} { lappend inside [$inst getName] }
}
verdict notch_cells [expr {[llength $inside] == 0}] "[llength $inside] instances in the notch [lrange $inside 0 4]"

set inside {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[in_notch $box]} { lappend inside [$bterm getName] }
        }
    }
}
verdict notch_pins [expr {[llength $inside] == 0}] "[llength $inside] pin shapes in the notch or on its edges [lrange $inside 0 4]"

# Points and segments of a routed wire in the notch or on its edges. A path
# restarts at each branch.
set decoder_branches {0 1 2 3}
set decoder_points   {4 5}
set decoder_end      12
proc wire_in_notch {wire} {
    global decoder_branches decoder_points decoder_end half
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set found 0
    set points 0
    set last {}
    while {[set opcode [$decoder next]] != $decoder_end} {
        if {$opcode in $decoder_branches} {
            set last {}
        }
        if {$opcode ni $decoder_points} continue
        incr points
        lassign [$decoder getPoint] x y
        if {$last eq {}} {
            set last [list $x $y]
        }
        lassign $last x0 y0
        if {[um [expr {max($x0, $x)}]] >= $half && [um [expr {max($y0, $y)}]] >= $half} {
            incr found
        }
        set last [list $x $y]
    }
    if {$points == 0} { return -1 }
    return $found
}

set inside 0
set routed 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[in_notch $box]} { incr inside }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr routed
        set found [wire_in_notch $wire]
        if {$found < 0} { stop "the wire of [$net getName] has no point" }
        if {$found > 0} { incr inside }
    }
}
verdict notch_wires [expr {$inside == 0}] "$inside wires in the notch or on its edges, $routed routed nets"

set inside {}
foreach row [$block getRows] {
    if {[in_notch [$row getBBox]]} { lappend inside [$row getName] }
}
verdict notch_rows [expr {[llength $inside] == 0}] "[llength $inside] rows reach the notch"

# blockages that cover the notch: placement, and routing on every layer
proc covers {box} {
    global half side
    return [expr {[um [$box xMin]] <= $half && [um [$box yMin]] <= $half
                  && [um [$box xMax]] >= $side && [um [$box yMax]] >= $side}]
}
set placement 0
foreach blockage [$block getBlockages] {
    if {[covers [$blockage getBBox]]} { set placement 1 }
}
set blocked {}
foreach obstruction [$block getObstructions] {
    if {[covers [$obstruction getBBox]]} { lappend blocked [[[$obstruction getBBox] getTechLayer] getName] }
}
set missing {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $blocked} { lappend missing [$layer getName] }
}
verdict notch_blockages [expr {$placement && [llength $missing] == 0}] \
    "placement blockage [expr {$placement ? {over} : {missing from}}] the notch, routing blockages on [llength $blocked] layers, faults: $missing"

# ============================================================================
# Macros
# ============================================================================

# quarter of a box's centre: NW, NE, SW or SE
proc quarter {box} {
    global half
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    return [expr {$y >= $half ? "N" : "S"}][expr {$x >= $half ? "E" : "W"}]
}

set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { lappend names [$inst getName] }
}
set want {lane_1 NW lane_0 SE down_1 SW down_0 SW}
set faults {}
set grouped 0
dict for {group region} $want {
    set columns {}
    foreach name [lsearch -all -inline -regexp $names [dict get $macro_groups $group]] {
        incr grouped
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set orient [$inst getOrient]
        # Pins on the west edge of the LEF: R0 faces them west, MY east.
        if {$group in {lane_1 lane_0} && $orient ne "R0"} { lappend faults "$name $orient, pins not west" }
        if {$orient ni {R0 MY}} { lappend faults "$name $orient, not upright" }
        if {[quarter $box] ne $region} { lappend faults "$name in [quarter $box], not $region" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name not fixed" }
        dict lappend columns [$box xMin] $name
    }
    dict for {x members} $columns {
        if {[llength $members] > 2} { lappend faults "$group column at [um $x] holds [llength $members]" }
    }
}
if {$grouped != [llength $names] || [llength $names] == 0} { lappend faults "$grouped of [llength $names] macros in groups" }

# lane 1 against the notch's west edge, lane 0 against the die's east edge
proc flush {group edge} {
    global names macro_groups block macro_step_x
    set reach 0
    foreach name [lsearch -all -inline -regexp $names [dict get $macro_groups $group]] {
        set reach [expr {max($reach, [um [[[$block findInst $name] getBBox] xMax]])}]
    }
    return [expr {$edge - $reach <= $macro_step_x}]
}
if {![flush lane_1 $notch_core]} { lappend faults "lane_1 not against the notch" }
if {![flush lane_0 [expr {$side - $core_margin}]]} { lappend faults "lane_0 not against the east edge" }
verdict macros [expr {[llength $faults] == 0}] "[llength $names] macros, faults: [lrange $faults 0 5]"

# keep-outs: no cell within the halo of a macro
set faults {}
foreach name $names {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {[um [$box xMin]] - $macro_halo + 0.001}]
    set y0 [expr {[um [$box yMin]] - $macro_halo + 0.001}]
    set x1 [expr {[um [$box xMax]] + $macro_halo - 0.001}]
    set y1 [expr {[um [$box yMax]] + $macro_halo - 0.001}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[um [$cell xMax]] > $x0 && [um [$cell xMin]] < $x1 && [um [$cell yMax]] > $y0 && [um [$cell yMin]] < $y1} {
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
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { return {} }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == 0} { return [list west [um [expr {([$box yMin] + [$box yMax]) / 2}]] $layer] }
    if {[$box yMin] == 0} { return [list south [um [expr {([$box xMin] + [$box xMax]) / 2}]] $layer] }
    return [list other 0 $layer]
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

set clock_x [expr {$side * 5.0 / 12.0}]
expect_pins [bits s_axis_tdata 0 127]   west 0 $half 1
expect_pins [bits s_axis_tdata 128 255] west $half $side 1
expect_pins {s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tready} west [expr {$half - 3}] [expr {$half + 3}]
expect_pins clk south [expr {$clock_x - 2}] [expr {$clock_x + 2}]
expect_pins rst_n south 0 $half
expect_pins [concat [bits m_axis_tdata 0 31] m_axis_tlast m_axis_tvalid m_axis_tready sts_busy err_cfg err_row \
                    scan_en [bits scan_in 0 15] [bits scan_out 0 15]] \
    south [expr {$half - $side / 6}] [expr {$half + $side / 6}]

# every signal port once, on the layer of its edge
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    lassign [pin_of [$bterm getName]] side along layer
    if {$side eq "west" && $layer ne $pin_layer_h} { lappend faults "[$bterm getName] on $layer" }
    if {$side eq "south" && $layer ne $pin_layer_v} { lappend faults "[$bterm getName] on $layer" }
    if {$side ni {west south}} { lappend faults "[$bterm getName] not on the west or south edge" }
}
verdict pins [expr {[llength $faults] == 0 && $ports > 0}] "$ports signal pins, faults: [lrange $faults 0 5]"

# ============================================================================
# Scan chains
# ============================================================================

# Loads reached from a net through buffers and inverters that repair added
proc reached {net} {
    global change_used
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
                if {[string match spare_* [$inst getName]] && ![dict exists $change_used [$inst getName]]} {
                    lappend found [list spare $inst]
                } else {
                    lappend found [list flop $inst]
                }
            }
        }
    }
    return $found
}

set change_faults {}
set change_flops [dict create]
foreach name [dict keys $change_used] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend change_faults "no spare $name"
    } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set change_flops $name {}
    }
}
dict for {name master} $change_added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend change_faults "no added cell $name"
        continue
    }
    if {[[$inst getMaster] getName] ne $master} { lappend change_faults "$name is [[$inst getMaster] getName], not $master" }
    if {[string match SDFH* $master]} { dict set change_flops $name {} }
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
        if {[dict exists $change_flops [$item getName]]} { dict set change_flops [$item getName] [list $chain $length] }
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
    if {[string match spare_* [$inst getName]] && ![dict exists $change_used [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr flops }
    if {[string match DFF* $master]} { incr plain }
}
if {$on_chain != $flops} { lappend faults "$on_chain of $flops scan flip-flops on the chains" }
if {$plain} { lappend faults "$plain flip-flops without scan" }
set registers [expr {[dict get $figures registers] + [dict size $change_flops]}]
if {$flops != $registers} { lappend faults "$flops scan flip-flops for $registers registers" }
if {!$changed && [llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend faults "lengths from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}

# A clock gate that a change uses may instead be held open by its island's
# tie-high net on ENA, and then its SE is not counted.
set open_gates [dict create]
foreach name [dict keys $change_used] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [[$inst findITerm ENA] getNet]
    regexp {^spare_([0-9]+)_} $name -> label
    if {$enable ne "NULL" && [$enable getName] eq "spare_${label}_tie_high"} { dict set open_gates $name 1 }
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
        } elseif {[[$iterm getMTerm] getName] eq "SE" && ![dict exists $open_gates [$inst getName]]} {
            incr enabled
            incr inverted $parity
        }
    }
}
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]
        && (![string match spare_* [$inst getName]] || [dict exists $change_used [$inst getName]])
        && ![dict exists $open_gates [$inst getName]]} { incr gates }
}
if {$enabled != $flops + $gates || $inverted} {
    lappend faults "scan_en reaches $enabled of [expr {$flops + $gates}] SE pins, $inverted inverted"
}
verdict scan [expr {[llength $faults] == 0}] \
    "[llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], faults: [lrange $faults 0 4]"

# Change: each of its flip-flops on a chain, and one balance rule. The
# released chains differ by one at most, and each change flip-flop joins the
# chain nearest it, so the spread can grow by one a flip-flop.
if {$changed} {
    verdict change_list [expr {[llength $change_faults] == 0}] \
        "$change_list, $change_operations operations, [dict size $change_used] spares used,\
         [dict size $change_added] cells added, [dict size $change_flops] change flip-flops, faults: [lrange $change_faults 0 4]"
    dict for {name place} $change_flops {
        if {$place eq {}} {
            verdict change_flop 0 "$name on no chain"
        } else {
            lassign $place chain position
            verdict change_flop 1 "$name on chain $chain at position $position of [lindex $lengths $chain]"
        }
    }
    set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
    set allowed [expr {1 + [dict size $change_flops]}]
    verdict scan_balance [expr {$spread >= 0 && $spread <= $allowed}] \
        "longest and shortest chain differ by $spread, at most 1 plus [dict size $change_flops] change flip-flops,\
         lengths $lengths"
}

# ============================================================================
# Spare islands
# ============================================================================

# Every island holds its cells under their names and masters, fixed, with
# its own ties and gated clock, outside the port channels.
set kinds {}
foreach row $spare_island_rows {
    foreach entry $row { lappend kinds {*}$entry }
}
set islands [expr {$spare_columns * $spare_rows_south + $spare_columns / 2 * $spare_rows_north}]
set south_pins_low  [expr {[um [$die xMax]] * 5.0 / 12.0 - 4}]
set south_pins_high [expr {$half + 24}]
set channel_edge    [expr {$core_margin + $port_channel_depth}]

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    return [[$iterm getNet] getName]
}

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
    set ties_used [expr {[dict exists $change_used spare_${label}_tiehi_0] || [dict exists $change_used spare_${label}_tielo_0]}]
    if {!$ties_used && ($high ne "spare_${label}_tie_high" || $low ne "spare_${label}_tie_low")} {
        lappend faults "island $label ties $high $low"
    }
    foreach pin {ENA SE} {
        if {[dict exists $change_used spare_${label}_icg_0]} continue
        if {[net_of $gate $pin] ne $low} { lappend faults "spare_${label}_icg_0/$pin on '[net_of $gate $pin]'" }
    }
    if {[net_of $gate CLK] eq ""} { lappend faults "spare_${label}_icg_0 has no clock" }
    foreach n {0 1} {
        if {![dict exists $members sdff,$n]} continue
        set flop [dict get $members sdff,$n]
        if {![dict exists $change_pins spare_${label}_sdff_$n/CLK] && ([net_of $flop CLK] ne $gclk || $gclk eq "")} {
            lappend faults "spare_${label}_sdff_$n clock on '[net_of $flop CLK]'"
        }
        if {[dict exists $change_used spare_${label}_sdff_$n]} continue
        foreach pin {D SE SI} {
            if {[net_of $flop $pin] ne $low} { lappend faults "spare_${label}_sdff_$n/$pin on '[net_of $flop $pin]'" }
        }
    }

    # port channels: none inside, some beside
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

# A pin that the change list frees, and connects to no tie again, is off it.
dict for {path net} $change_frees {
    regexp {^(.+)/([^/]+)$} $path -> name pin
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [net_of $inst $pin] eq $net} { lappend faults "$name/$pin still on $net, which the change list frees" }
}
set expected [expr {$islands * [llength $kinds] / 2}]
if {$named != $expected} { lappend faults "$named cells named spare_* for $expected" }
if {$west_beside == 0} { lappend faults "no island beside the west port channel" }
if {$south_beside == 0} { lappend faults "no island beside the south port channel" }
verdict spares [expr {[llength $faults] == 0}] \
    "$found of $expected island cells, $west_beside islands beside the west port channel, $south_beside beside the south, faults: [lrange $faults 0 4]"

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
if {$high ne "M7"} { lappend faults "signals reach $high" }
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
