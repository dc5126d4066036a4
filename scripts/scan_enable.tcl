# ----------------------------------------------------------------------------
# scan_enable.tcl : scan enable slack in scan shift at one corner
# ----------------------------------------------------------------------------
# CHECK_DB (final DEF), CHECK_SPEF, CHECK_CORNER (ss or ff), CHECK_SDC
# (default constraints/shift.sdc), CHECK_REPORT (appended), CHECK_NAME and
# CHECK_PENDING (default signoff/pending)

source flow/lib/settings.tcl
source [settings_file setup.tcl]

proc fail {message} {
    puts "scan_enable: FAIL: $message"
    exit 1
}

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set db_file     [env_or CHECK_DB ""]
set spef_file   [env_or CHECK_SPEF ""]
set corner      [env_or CHECK_CORNER ""]
set sdc_file    [env_or CHECK_SDC constraints/shift.sdc]
set report_file [env_or CHECK_REPORT ""]
set config      [env_or CHECK_NAME ""]
set pending     [env_or CHECK_PENDING signoff/pending]
foreach {what file} [list database $db_file parasitics $spef_file constraints $sdc_file pending $pending] {
    if {$file eq "" || ![file exists $file]} {
        fail "no $what file '$file'"
    }
}
set corner_libs [dict create ss $slow_libs ff $fast_libs]
if {![dict exists $corner_libs $corner]} {
    fail "no corner '$corner' (set CHECK_CORNER to ss or ff)"
}
set label [string toupper $corner]

# ============================================================================
# Design at this corner alone
# ============================================================================

foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$db_file holds no design"
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# ============================================================================
# Scan enable tree
# ============================================================================

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no port scan_en"
}
set port_net [[$port getNet] getName]

proc single_stage {master} {
    set cell [get_lib_cells -quiet */[$master getName]]
    if {[llength $cell] == 0} {
        return 0
    }
    set cell [lindex $cell 0]
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

# Every load that the port reaches through buffers and inverters is an
# endpoint: the SE pin of a scan flip-flop or of a clock gate.
set endpoints [dict create flop {} gate {}]
set on_port 0
set nets [list [$port getNet]]
set seen [dict create]
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        if {[single_stage $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
            continue
        }
        set name "[$inst getName]/$pin"
        if {$pin eq "SE" && [string match SDF* [$master getName]]} {
            dict lappend endpoints flop $name
        } elseif {$pin eq "SE" && [string match ICG* [$master getName]]} {
            dict lappend endpoints gate $name
        } else {
            fail "scan_en reaches $name ([$master getName]), neither a scan flip-flop nor a clock gate"
        }
        if {[$net getName] eq $port_net} {
            incr on_port
        }
    }
}

# An SE pin outside the tree must hang on a tie cell, as the spares' do.
set tied 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(SDF|ICG)} [$master getName]]} continue
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $seen [$net getName]]} continue
    set driver ""
    if {$net ne "NULL"} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [[[$other getInst] getMaster] getName]
            }
        }
    }
    if {![string match TIE* $driver]} {
        fail "[$inst getName]/SE is neither on the scan_en tree nor tied"
    }
    incr tied
}

# ============================================================================
# Slack of every endpoint
# ============================================================================

proc slack_ps {pin bound} {
    set value [get_property [get_pins $pin] slack_$bound]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

set lines {}
set misses 0
foreach kind {flop gate} {
    set pins [dict get $endpoints $kind]
    if {[llength $pins] == 0} {
        fail "no [expr {$kind eq "flop" ? "scan flip-flop" : "clock gate"}] on the scan_en tree"
    }
    set untimed 0
    set worst [dict create max {} min {}]
    foreach pin $pins {
        foreach bound {max min} {
            set slack [slack_ps $pin $bound]
            if {$slack eq ""} {
                incr untimed
                continue
            }
            lassign [dict get $worst $bound] least -
            if {$least eq "" || $slack < $least} {
                dict set worst $bound [list $slack $pin]
            }
            if {$slack < 0} {
                incr misses
            }
        }
    }
    if {$untimed} {
        fail "$untimed checks of [llength $pins] $kind SE pins are untimed at $label"
    }
    lassign [dict get $worst max] setup setup_pin
    lassign [dict get $worst min] hold hold_pin
    set noun [expr {$kind eq "flop" ? "flip-flop SE pins" : "clock gate SE pins"}]
    lappend lines [format "scan_enable %s: %5d %-18s worst setup %8.1f ps at %s" \
        $label [llength $pins] $noun $setup [string map {\\ ""} $setup_pin]]
    lappend lines [format "scan_enable %s: %5d %-18s worst hold  %8.1f ps at %s" \
        $label [llength $pins] $noun $hold [string map {\\ ""} $hold_pin]]
}
lappend lines "scan_enable $label: $on_port SE pins on the port net itself, $tied SE pins tied"

if {$report_file ne ""} {
    set channel [open $report_file a]
    foreach line $lines {
        puts $channel $line
    }
    close $channel
}
foreach line $lines {
    puts $line
}
# A miss passes only while the pending list names the shift hold check of
# this configuration.
if {$misses} {
    set listed 0
    set channel [open $pending]
    foreach line [split [read $channel] \n] {
        if {$config ne "" && [regexp {^(\S+)} $line -> key] && [string match "$config:slack:hold/shift/*" $key]} {
            set listed 1
        }
    }
    close $channel
    if {!$listed} {
        fail "$misses scan_en checks miss at $label"
    }
    puts "scan_enable: $misses scan_en checks miss at $label, listed as pending"
    puts "scan_enable: PASS at $label, every SE pin timed from scan_en, misses listed as pending"
    exit 0
}
puts "scan_enable: PASS at $label, every SE pin timed from scan_en and met"
