# ----------------------------------------------------------------------------
# vt_share.tcl : SLVT share of the standard cells
# ----------------------------------------------------------------------------
# CHECK_DB (placed or routed DEF, or .odb), CHECK_REPORT

source flow/lib/settings.tcl
source [settings_file setup.tcl]

proc fail {message} {
    puts "vt_share: FAIL: $message"
    exit 1
}

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : ""}]
if {$db_file eq "" || ![file exists $db_file]} {
    fail "no database '$db_file' (set CHECK_DB)"
}

# SLVT cells at most 25% of all cells, from the ISP leakage budget
set slvt_limit 0.25

# Release 1.2 holds the count of SLVT cells to release 1.1's, since a share
# would rise from removed buffers alone. CHECK_SLVT_COUNT sets another count.
# A grade without a count, such as the derivative, has the share limit only.
set slvt_counts {smr 6797 smr_1500 11131 smr_1500_eco1 11131}
set slvt_count_limit none
if {[dict exists $slvt_counts $grade]} {
    set slvt_count_limit [dict get $slvt_counts $grade]
}
if {[info exists ::env(CHECK_SLVT_COUNT)] && $::env(CHECK_SLVT_COUNT) ne ""} {
    set slvt_count_limit $::env(CHECK_SLVT_COUNT)
}
if {$slvt_count_limit ne "none" && ![string is integer -strict $slvt_count_limit]} {
    fail "SLVT count limit '$slvt_count_limit' is not a whole number"
}

# ============================================================================
# Design
# ============================================================================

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

# ============================================================================
# Cells by threshold voltage
# ============================================================================

# Fillers and decaps (CORE SPACER), taps (CORE WELLTAP) and antenna diodes
# serve no logic and are left out. Tie cells count as standard cells.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}

set counts [dict create SLVT 0 LVT 0 RVT 0 other 0]
set physical 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "BLOCK"} {
        incr macros
        continue
    }
    if {![string match "CORE*" $type]} {
        fail "instance [$inst getName] of [$master getName] has class $type"
    }
    if {$type in $physical_types} {
        incr physical
        continue
    }
    switch -glob -- [$master getName] {
        *_SL    { dict incr counts SLVT }
        *_L     { dict incr counts LVT }
        *_R     { dict incr counts RVT }
        default { dict incr counts other }
    }
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
    fail "no standard cell in $db_file"
}
set share [expr {double([dict get $counts SLVT]) / $cells}]

# ============================================================================
# Report
# ============================================================================

set slvt [dict get $counts SLVT]
set over_count [expr {$slvt_count_limit ne "none" && $slvt > $slvt_count_limit}]
set verdict [expr {$share > $slvt_limit || $over_count ? "FAIL" : "PASS"}]
set lines {}
lappend lines "vt share: $db_file"
lappend lines "standard cells, without fillers, decaps, taps and antenna diodes ($physical left out) and macros ($macros)"
lappend lines ""
lappend lines [format "%-24s %10s %9s" vt cells share]
dict for {vt count} $counts {
    lappend lines [format "%-24s %10d %8.2f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
lappend lines [format "%-24s %10d" all $cells]
lappend lines [format "%-24s %19.2f%%" "SLVT limit" [expr {100.0 * $slvt_limit}]]
lappend lines [format "%-24s %10s" "SLVT count limit" $slvt_count_limit]
lappend lines ""
if {$over_count} {
    lappend lines [format "vt_share: FAIL: %d SLVT cells, over the count of %d" $slvt $slvt_count_limit]
} elseif {$share > $slvt_limit} {
    lappend lines [format "vt_share: FAIL: SLVT share %.2f%% is over %.0f%%" [expr {100.0 * $share}] \
        [expr {100.0 * $slvt_limit}]]
} elseif {$slvt_count_limit eq "none"} {
    lappend lines [format "vt_share: PASS: %d SLVT cells, no count limit, share %.2f%%" $slvt [expr {100.0 * $share}]]
} else {
    lappend lines [format "vt_share: PASS: %d SLVT cells of at most %d, share %.2f%%" $slvt \
        $slvt_count_limit [expr {100.0 * $share}]]
}

set text [join $lines "\n"]
puts $text
if {$report_file ne ""} {
    file mkdir [file dirname $report_file]
    set channel [open $report_file w]
    puts $channel $text
    close $channel
}
if {$verdict eq "FAIL"} {
    exit 1
}
