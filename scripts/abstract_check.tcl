# ----------------------------------------------------------------------------
# abstract_check.tcl : load check of the block's LEF and Liberty views
# ----------------------------------------------------------------------------
# CHECK_STEP (layout, neighbour, ss or ff), CHECK_LEF, CHECK_LIB, CHECK_SDC,
# CHECK_REPORT

source flow/lib/settings.tcl
source [settings_file setup.tcl]

set failures 0

proc fail {message} {
    puts "abstract_check: FAIL: $message"
    exit 1
}

proc problem {message} {
    global failures
    puts "abstract_check: FAIL: $message"
    incr failures
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc need_file {name} {
    if {$name eq "" || ![file isfile $name]} {
        fail "no file '$name'"
    }
    return $name
}

set step        [env_or CHECK_STEP ""]
set lef_file    [need_file [env_or CHECK_LEF views/smr/smr.lef]]
set netlist     [need_file [env_or CHECK_NETLIST tests/cases/abstract_top.v]]
set report_file [env_or CHECK_REPORT ""]
if {$step ni {layout neighbour ss ff}} {
    fail "CHECK_STEP is '$step', not layout, neighbour, ss or ff"
}

# Frozen outlines in um: smr's L at RTL freeze (Noakhali-SMR Specification,
# section 14), a square whose north-east quarter is the notch, and smr_l1's
# rectangle (section 20.4).
set outlines {
    smr    {175.50  175.50 L}
    smr_l1 {120.744 97.200 rectangle}
}
if {![dict exists $outlines $design]} {
    fail "no frozen outline of $design"
}
lassign [dict get $outlines $design] frozen_width frozen_height outline
set notched [expr {$outline eq "L"}]

# ============================================================================
# Technology and the abstract
# ============================================================================

# The kit's technology LEF leaves the OVERLAP layer out, and OpenDB then drops
# the outline polygon of the abstract with a warning. The layer is added
# first, as a chip flow must do too.
read_lef $tech_lef
if {[[ord::get_db_tech] findLayer OVERLAP] eq "NULL"} {
    odb::dbTechLayer_create [ord::get_db_tech] OVERLAP OVERLAP
}
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $lef_file

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "$lef_file holds no macro $design"
}
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {round($frozen_width * $dbu)}]
set height [expr {round($frozen_height * $dbu)}]
set half   [expr {$width / 2}]

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc box_text {layer box} {
    return "$layer [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# The notch is open above and right of the inner corner; its edges belong to the L.
proc in_notch {box} {
    global half notched
    return [expr {$notched && [$box xMax] > $half && [$box yMax] > $half}]
}

proc inside_outline {box} {
    global width height
    return [expr {[$box xMin] >= 0 && [$box yMin] >= 0 && [$box xMax] <= $width && [$box yMax] <= $height}]
}

# ============================================================================
# Ports of the test netlist
# ============================================================================

# A Liberty view goes in before the netlist is linked, or the macro has no
# timing cell.
if {$step in {ss ff}} {
    set lib_file [need_file [env_or CHECK_LIB ""]]
    read_liberty $lib_file
}
read_verilog $netlist
link_design abstract_top
set block [ord::get_db_block]
set inst [$block findInst u_smr]
if {$inst eq "NULL" || [[$inst getMaster] getName] ne $design} {
    fail "the test netlist has no instance u_smr of $design"
}

# Every port of the test top is wired to the macro pin of its own name.
set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
}
set ports [lsort -dictionary $ports]

# ============================================================================
# Checks of the step
# ============================================================================

source scripts/abstract_check_[dict get {layout layout neighbour neighbour ss timing ff timing} $step].tcl
