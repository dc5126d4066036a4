# ----------------------------------------------------------------------------
# power_budget.tcl : sign-off power at TT by group and cell class
# ----------------------------------------------------------------------------
# CHECK_DB (final DEF or .odb), CHECK_POWER (sign-off's power folder),
# CHECK_SPEF, CHECK_REPORT (optional)

source flow/lib/settings.tcl
source [settings_file setup.tcl]

proc fail {message} {
    puts "power_budget: FAIL: $message"
    exit 1
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set db_file     [env_or CHECK_DB ""]
set power_dir   [env_or CHECK_POWER ""]
set spef_file   [env_or CHECK_SPEF ""]
set report_file [env_or CHECK_REPORT ""]
if {$db_file eq "" || ![file exists $db_file]} {
    fail "no database '$db_file' (set CHECK_DB)"
}
if {$power_dir eq "" || ![file isdirectory $power_dir]} {
    fail "no power folder '$power_dir' (set CHECK_POWER)"
}
if {$spef_file eq "" || ![file exists $spef_file]} {
    fail "no parasitics file '$spef_file' (set CHECK_SPEF)"
}

# The power folder sits in sign-off's output folder, beside the activity
# and report.json.
set table_file    [file join $power_dir instances.tsv]
set figures_file  [file join [file dirname $power_dir] report.json]
set activity_file [file join [file dirname $power_dir] activity activity.tcl]
foreach file [list $table_file $figures_file $activity_file] {
    if {![file exists $file]} {
        fail "no $file"
    }
}

# Rows may differ from sign-off's totals by the table's rounding at most.
set tolerance_mw 0.0005

# ============================================================================
# Views and design at TT
# ============================================================================

set typical_libs {}
foreach lib $slow_libs {
    set name [string map {_SS_ _TT_} $lib]
    if {![file exists $name]} {
        fail "no TT library $name"
    }
    lappend typical_libs $name
}
foreach lib [concat $typical_libs $macro_libs] {
    read_liberty $lib
}
if {[file extension $db_file] eq ".odb"} {
    read_db $db_file
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $db_file
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$db_file holds no design"
}

# Liberty cell of a master, once
set lib_cells [dict create]
proc lib_cell {master} {
    global lib_cells
    set name [$master getName]
    if {![dict exists $lib_cells $name]} {
        set cell [get_lib_cells -quiet */$name]
        dict set lib_cells $name [expr {[llength $cell] ? [lindex $cell 0] : ""}]
    }
    return [dict get $lib_cells $name]
}

proc single_stage {master} {
    set cell [lib_cell $master]
    expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

# clock pins of a register, or none for any other cell
set clock_pins [dict create]
proc register_clock_pins {master} {
    global clock_pins
    set name [$master getName]
    if {![dict exists $clock_pins $name]} {
        set pins {}
        set cell [lib_cell $master]
        if {$cell ne "" && ![string match ICG* $name]} {
            foreach pin [get_lib_pins -quiet [get_full_name $cell]/*] {
                if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
                    lappend pins [get_property $pin name]
                }
            }
        }
        dict set clock_pins $name $pins
    }
    return [dict get $clock_pins $name]
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# ============================================================================
# Clock tree
# ============================================================================

# Walk from the clock port through buffers, inverters and clock gates. A
# cell driven by the port is at level 1, and each buffer or gate adds one.
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no clock port clk"
}
set nets [list [$port getNet] 1]
set visited [dict create]
while {[llength $nets]} {
    set nets [lassign $nets net level]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [plain_name $inst]
        if {[dict exists $visited $name]} continue
        if {[string match spare_* $name]} {
            set class($name) spare
            continue
        }
        if {[single_stage $master]} {
            set class($name) clock_$level
        } elseif {[string match ICG* [$master getName]]} {
            set class($name) gate
            set gate_level($name) $level
        } else {
            continue
        }
        dict set visited $name 1
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend nets [$out getNet] [expr {$level + 1}]
            }
        }
    }
}

# ============================================================================
# Hold buffers
# ============================================================================

# Kinds as in the hold report: what a hold buffer reaches through buffers
# and inverters, and other for more than one kind.
proc load_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return sram
    }
    if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        return si
    }
    if {$pin eq "D" && [regexp {^(SDF|DFF)} [$master getName]]} {
        return d
    }
    return other
}

proc reached_kinds {net} {
    set kinds [dict create]
    set nets [list $net]
    set visited [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        if {[llength [$net getBTerms]]} {
            dict set kinds other 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[single_stage [$inst getMaster]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                dict set kinds [load_kind $iterm] 1
            }
        }
    }
    return [dict keys $kinds]
}

# ============================================================================
# Cell classes
# ============================================================================

# Fillers, decaps, taps and antenna diodes draw no power of their own.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}

set layout_cells 0
foreach inst [$block getInsts] {
    incr layout_cells
    set master [$inst getMaster]
    set name [plain_name $inst]
    set master_of($name) [$master getName]
    switch -glob -- [$master getName] {
        *_SL    { set vt_of($name) SLVT }
        *_L     { set vt_of($name) LVT }
        *_R     { set vt_of($name) RVT }
        default { set vt_of($name) other }
    }
    if {[$master isBlock]} {
        set class($name) sram
        set vt_of($name) macro
        continue
    }
    if {[info exists class($name)]} continue
    if {[string match spare_* $name]} {
        set class($name) spare
        continue
    }
    if {[$master getType] in $physical_types} {
        set class($name) physical
        set vt_of($name) none
        continue
    }
    if {[lib_cell $master] eq ""} {
        fail "$name: no TT Liberty cell for [$master getName]"
    }
    if {[llength [register_clock_pins $master]]} {
        set class($name) register
        continue
    }
    if {[regexp {^(eco_)?hold[0-9]+$} $name]} {
        if {![get_property [lib_cell $master] is_buffer]} {
            fail "$name is a [$master getName], not a buffer"
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            fail "$name drives no net"
        }
        set reached [reached_kinds [$output getNet]]
        set class($name) hold_[expr {[llength $reached] == 1 ? [lindex $reached 0] : "other"}]
        continue
    }
    set class($name) logic
}

# ============================================================================
# Sign-off's instance table
# ============================================================================

set channel [open $table_file r]
set lines [split [read $channel] \n]
close $channel
if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
}
set header "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
if {[lindex $lines 0] ne $header} {
    fail "$table_file: header is not '$header'"
}

# sums in mW by class and by class and Vt
proc add {key field value} {
    global sum
    if {![info exists sum($key,$field)]} {
        set sum($key,$field) 0
    }
    set sum($key,$field) [expr {$sum($key,$field) + $value}]
}

proc value {key field} {
    global sum
    expr {[info exists sum($key,$field)] ? $sum($key,$field) : 0}
}

set line_number 1
set extra {}
foreach line [lrange $lines 1 end] {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        fail "$table_file line $line_number, unparsed: $line"
    }
    lassign $fields name cell internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} {
            fail "$table_file line $line_number, unparsed: $line"
        }
    }
    if {![info exists class($name)]} {
        lappend extra $name
        continue
    }
    if {[info exists seen($name)]} {
        fail "$table_file line $line_number: $name listed twice"
    }
    set seen($name) 1
    if {$cell ne $master_of($name)} {
        fail "$table_file line $line_number: $name is a $cell, but a $master_of($name) in the layout"
    }
    set key $class($name)
    set internal_mw($name) [expr {1e3 * $internal}]
    add $key internal [expr {1e3 * $internal}]
    add $key switching [expr {1e3 * $switching}]
    add $key leakage [expr {1e3 * $leakage}]
    add $key cells 1
    add $key,$vt_of($name) leakage [expr {1e3 * $leakage}]
    add $key,$vt_of($name) cells 1
}
if {[llength $extra]} {
    fail "[llength $extra] instance(s) of $table_file not in the layout ([lindex $extra 0] first)"
}
set missing {}
foreach name [array names class] {
    if {![info exists seen($name)]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    set missing [lsort $missing]
    fail "[llength $missing] instance(s) of the layout missing from $table_file ([join [lrange $missing 0 4] {, }])"
}
if {[array size class] != $layout_cells} {
    fail "[expr {$layout_cells - [array size class]}] instance(s) of the layout without a class"
}

# ============================================================================
# Sign-off's totals
# ============================================================================

set channel [open $figures_file r]
set figures_text [read $channel]
close $channel
set figure_names {power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw
    sequential_power_mw combinational_power_mw macro_power_mw workload_ns}
foreach figure $figure_names {
    set found [regexp -all -inline "\"$figure\":\\s*(\[-+0-9.eE\]+)\[,\\s\}\]" $figures_text]
    if {[llength $found] != 2} {
        fail "$figures_file: no single figure $figure"
    }
    set signoff($figure) [lindex $found 1]
}

# The SRAM macros' estimate is what sign-off adds to their Liberty power.
set macros [value sram cells]
set sram_liberty_mw [expr {[value sram internal] + [value sram switching] + [value sram leakage]}]
set estimate_mw [expr {$signoff(macro_power_mw) - $sram_liberty_mw}]

# ============================================================================
# Registers: clock pins and data
# ============================================================================

# Own power run at TT with the final parasitics and sign-off's activity,
# ports driven and loaded as in the functional constraints (fF)
read_spef $spef_file
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# The activity file keeps its values in the namespace ::so before it sets
# them on the pins, and does not create it.
namespace eval ::so {}
source $activity_file

set registers {}
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    if {[info exists class($name)] && $class($name) eq "register"} {
        lappend registers $inst $name
    }
}
if {[llength $registers] / 2 != [value register cells]} {
    fail "the timer finds [expr {[llength $registers] / 2}] registers, the layout [value register cells]"
}

set scene [sta::cmd_scene]
set data_pins {}
foreach {inst name} $registers {
    set own_internal($name) [lindex [sta::instance_power $inst $scene] 0]
    set clock [register_clock_pins [[sta::sta_to_db_inst $inst] getMaster]]
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] in $clock} continue
        lappend data_pins $pin [lindex [get_property $pin activity] 1]
    }
}

# Data pins and outputs go quiet and keep their duty, so that each
# state-dependent clock pin table still sees the states of the workload.
# Every duty is read before the first change, which would have the
# activities propagated again on the next read.
foreach {pin duty} $data_pins {
    sta::set_power_pin_activity $pin 0 $duty
}
set quiet_pins [expr {[llength $data_pins] / 2}]
set own_all_mw 0.0
set own_clock_mw 0.0
set clock_pins_mw 0.0
set quiet_switching_mw 0.0
foreach {inst name} $registers {
    lassign [sta::instance_power $inst $scene] internal switching
    set own_all_mw [expr {$own_all_mw + 1e3 * $own_internal($name)}]
    set own_clock_mw [expr {$own_clock_mw + 1e3 * $internal}]
    set quiet_switching_mw [expr {$quiet_switching_mw + 1e3 * $switching}]
    if {$own_internal($name) > 0} {
        set share [expr {$internal / $own_internal($name)}]
        set clock_pins_mw [expr {$clock_pins_mw + $share * $internal_mw($name)}]
    }
}
if {$own_clock_mw >= $own_all_mw} {
    fail "quiet data pins leave the registers' internal power at $own_clock_mw mW of $own_all_mw mW"
}

# ============================================================================
# Budget
# ============================================================================

set levels [lsort -integer [lmap key [array names sum -regexp {^clock_[0-9]+,cells$}] {
    regsub {^clock_([0-9]+),cells$} $key {\1}
}]]
set gate_levels [lsort -integer -unique [lmap name [array names gate_level] {set gate_level($name)}]]
set gate_label "clock gates (ICG)"
if {[llength $gate_levels]} {
    append gate_label ", level [join [lsort -unique [list [lindex $gate_levels 0] [lindex $gate_levels end]]] { to }]"
}

# label, cells, internal, switching, total in mW
set rows {}
lappend rows [list "SRAM macros, Liberty" $macros [value sram internal] [value sram switching]]
lappend rows [list "SRAM macros, estimate" $macros - - $estimate_mw]
set register_internal [value register internal]
lappend rows [list "registers, clock pins" [value register cells] $clock_pins_mw 0.0]
lappend rows [list "registers, data" [value register cells] [expr {$register_internal - $clock_pins_mw}] \
    [value register switching]]
foreach level $levels {
    lappend rows [list "clock buffers, level $level" [value clock_$level cells] \
        [value clock_$level internal] [value clock_$level switching]]
}
lappend rows [list $gate_label [value gate cells] [value gate internal] [value gate switching]]
foreach {kind title} {d "data pins" sram "SRAM pins" si "scan links" other other} {
    lappend rows [list "hold buffers, $title" [value hold_$kind cells] \
        [value hold_$kind internal] [value hold_$kind switching]]
}
lappend rows [list "other logic" [value logic cells] [value logic internal] [value logic switching]]
lappend rows [list "spare cells" [value spare cells] [value spare internal] [value spare switching]]
lappend rows [list "fillers and taps" [value physical cells] [value physical internal] [value physical switching]]

set keys [lsort -unique [lmap key [array names sum *,cells] {lindex [split $key ,] 0}]]
set leakage_mw 0.0
foreach key $keys {
    set leakage_mw [expr {$leakage_mw + [value $key leakage]}]
}
lappend rows [list "leakage, by Vt below" $layout_cells - - $leakage_mw]

set budget_mw 0.0
set power_lines {}
lappend power_lines [format "%-32s %7s %12s %12s %10s %7s" group cells internal_mw switching_mw total_mw share]
foreach row $rows {
    lassign $row label cells internal switching total
    if {$total eq ""} {
        set total [expr {$internal + $switching}]
    }
    set budget_mw [expr {$budget_mw + $total}]
    foreach field {internal switching} {
        if {[set $field] ne "-"} {
            set $field [format %.3f [set $field]]
        }
    }
    lappend power_lines [format "%-32s %7s %12s %12s %10.3f %6.1f%%" $label $cells $internal $switching \
        $total [expr {100.0 * $total / $signoff(power_mw)}]]
}
lappend power_lines [format "%-32s %7d %12s %12s %10.3f" total $layout_cells "" "" $budget_mw]
lappend power_lines [format "%-32s %7s %12s %12s %10.3f" "sign-off, power_mw" "" "" "" $signoff(power_mw)]
lappend power_lines [format "%-32s %7s %12s %12s %10.3f" difference "" "" "" \
    [expr {$budget_mw - $signoff(power_mw)}]]

# ============================================================================
# Leakage by threshold voltage
# ============================================================================

set coarse_classes {sram "SRAM macros" register registers clock "clock buffers" gate "clock gates"
    hold "hold buffers" logic "other logic" spare "spare cells" physical "fillers and taps"}
proc coarse {key} {
    regsub {^(clock|hold)_.*$} $key {\1}
}

proc leakage_line {label title cells uw} {
    global leakage_mw
    set share [expr {$leakage_mw > 0 ? 100.0 * $uw / (1e3 * $leakage_mw) : 0.0}]
    format "%-6s %-18s %7d %12.2f %12.2f %6.1f%%" $label $title $cells $uw [expr {1e3 * $uw / $cells}] $share
}

set leakage_lines {}
lappend leakage_lines [format "%-6s %-18s %7s %12s %12s %7s" vt class cells leakage_uW nW_per_cell share]
foreach vt_name {macro LVT SLVT RVT other none} {
    set label [expr {$vt_name eq "none" ? "-" : $vt_name}]
    set vt_rows 0
    set vt_cells 0
    set vt_uw 0.0
    foreach {coarse_key title} $coarse_classes {
        set cells 0
        set uw 0.0
        foreach key $keys {
            if {[coarse $key] ne $coarse_key} continue
            incr cells [value $key,$vt_name cells]
            set uw [expr {$uw + 1e3 * [value $key,$vt_name leakage]}]
        }
        if {$cells == 0} continue
        lappend leakage_lines [leakage_line $label $title $cells $uw]
        incr vt_rows
        incr vt_cells $cells
        set vt_uw [expr {$vt_uw + $uw}]
    }
    if {$vt_rows > 1} {
        lappend leakage_lines [leakage_line $label all $vt_cells $vt_uw]
    }
}
lappend leakage_lines [format "%-25s %7d %12.2f" total $layout_cells [expr {1e3 * $leakage_mw}]]
lappend leakage_lines [format "%-25s %7s %12.2f" "sign-off, leakage_power_mw" "" \
    [expr {1e3 * $signoff(leakage_power_mw)}]]

# ============================================================================
# Sign-off's groups
# ============================================================================

# Sign-off's clock group holds the cells that drive the clock, and its
# sequential group the registers.
set group_keys [dict create macro {} clock {} sequential {} combinational {}]
foreach key $keys {
    switch -glob -- $key {
        sram     { dict lappend group_keys macro $key }
        clock_*  -
        gate     { dict lappend group_keys clock $key }
        register { dict lappend group_keys sequential $key }
        default  { dict lappend group_keys combinational $key }
    }
}
set checks {}
dict for {group group_list} $group_keys {
    set total [expr {$group eq "macro" ? $estimate_mw : 0.0}]
    foreach key $group_list {
        set total [expr {$total + [value $key internal] + [value $key switching] + [value $key leakage]}]
    }
    lappend checks ${group}_power_mw $total
}
foreach field {internal switching leakage} {
    set total 0.0
    foreach key $keys {
        set total [expr {$total + [value $key $field]}]
    }
    lappend checks ${field}_power_mw $total
}
lappend checks power_mw $budget_mw

set group_lines {}
lappend group_lines [format "%-24s %11s %11s %11s" figure budget_mw signoff_mw difference]
set worst 0.0
set off {}
foreach {figure total} $checks {
    set difference [expr {$total - $signoff($figure)}]
    lappend group_lines [format "%-24s %11.3f %11.3f %11.4f" $figure $total $signoff($figure) $difference]
    if {abs($difference) > $worst} {
        set worst [expr {abs($difference)}]
    }
    if {abs($difference) > $tolerance_mw} {
        lappend off $figure
    }
}

# ============================================================================
# Report
# ============================================================================

set lines {}
lappend lines "power budget: sign-off power at TT on the workload of $signoff(workload_ns) ns"
lappend lines "layout: $db_file"
lappend lines "sign-off: $table_file and its report.json"
lappend lines "classes: clock cells by level from clk through buffers and clock gates, hold buffers by what they reach"
lappend lines "clock wires: with the buffer or gate that drives them"
lappend lines [format "SRAM estimate: %.3f mW added by sign-off, %.3f mW for each of %d macros" \
    $estimate_mw [expr {$macros ? $estimate_mw / $macros : 0.0}] $macros]
lappend lines ""
lappend lines "register split: own power run at TT with [file tail $spef_file] and sign-off's activity,"
lappend lines "  once as is and once with $quiet_pins data and output pins of the registers quiet at their duty"
lappend lines [format "  registers' internal power %.3f mW as is (sign-off %.3f mW), %.3f mW quiet, clock pins %.1f%%" \
    $own_all_mw $register_internal $own_clock_mw [expr {100.0 * $own_clock_mw / $own_all_mw}]]
lappend lines [format "  registers' switching power quiet %.3f mW" $quiet_switching_mw]
lappend lines ""
lappend lines "power by group, mW"
lappend lines {*}$power_lines
lappend lines ""
lappend lines "leakage by threshold voltage, uW"
lappend lines {*}$leakage_lines
lappend lines ""
lappend lines "sums against sign-off's figures, mW"
lappend lines {*}$group_lines
lappend lines ""
if {[llength $off]} {
    lappend lines [format "power_budget: FAIL: %s differ from sign-off's by more than %.4f mW" \
        [join $off {, }] $tolerance_mw]
} else {
    lappend lines [format "power_budget: PASS (%d instances, every sum within %.4f mW of sign-off's, worst %.2g mW)" \
        $layout_cells $tolerance_mw $worst]
}

# A write of more than 4 kB to the tool's output can repeat part of a line,
# so the report goes out a line at a time.
foreach line $lines {
    puts $line
}
set text [join $lines "\n"]
if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set channel [open $report_file w]
    puts $channel $text
    close $channel
}
if {[llength $off]} {
    exit 1
}
