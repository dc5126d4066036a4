# ----------------------------------------------------------------------------
# views.tcl : Liberty view and integration constraints at one corner
# ----------------------------------------------------------------------------

source flow/lib/settings.tcl
source [settings_file setup.tcl]

if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

set corner $::env(FLOW_CORNER)
set prefix $::env(FLOW_OUT)
set work   [file dirname $prefix]/work
file mkdir $work

proc read_text {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {name text} {
    set channel [open $name w]
    puts -nonewline $channel $text
    close $channel
}

# ============================================================================
# Views of this corner alone
# ============================================================================

# With both corners loaded, the model written for FF takes the clock to
# output of SS, which hides hold misses at the chip.
set corner_libs [dict create ss $slow_libs ff $fast_libs]
if {![dict exists $corner_libs $corner]} {
    error "views: no corner '$corner', only [dict keys $corner_libs]"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db $::env(FLOW_DB)

# ============================================================================
# Functional constraints without port drivers
# ============================================================================

# A driving cell on clk would be counted into every arc of the model (about
# 25 ps), so the SDC is read without its set_driving_cell lines.
proc without_drivers {sdc_file} {
    set lines {}
    foreach line [split [read_text $sdc_file] \n] {
        if {![regexp {^\s*set_driving_cell\s} $line]} {
            lappend lines $line
        }
    }
    return [join $lines \n]
}

set func_copy $work/func_$corner.sdc
write_text $func_copy [without_drivers $func_sdc]

set ::clock_tree_built 1
read_sdc $func_copy
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ============================================================================
# Liberty view
# ============================================================================

set raw_lib $work/smr_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $raw_lib

# The writer's own comment line gives way to the file's banner.
set name    [file tail $prefix]_$corner.lib
set label   [string toupper $corner]
set banner  "/* ----------------------------------------------------------------------------\n"
append banner " * $name : timing of $design at $label, made by make views\n"
append banner " * ----------------------------------------------------------------------------\n"
append banner " */\n"
set body [regsub {^/\*[^\n]*generated-by[^\n]*\*/\n} [read_text $raw_lib] ""]
if {![string match "library (*" $body]} {
    error "views: unexpected start of $raw_lib"
}
write_text ${prefix}_$corner.lib $banner$body

# ============================================================================
# Integration constraints
# ============================================================================

# The port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival), which is no pin of the chip. The integration SDC counts
# them from the clock edge at the clk pin instead, with that register's late
# arrival added to maximum delays and its early arrival to minimum ones, as
# the timer does. It therefore holds for this corner only. Both modes share
# the clock tree, since scan_en only selects scan data and opens the clock
# gates, so one reference serves both.
lassign [at_mean_arrival clk] - clock - reference
set late  [get_property $reference arrival_max_rise]
set early [get_property $reference arrival_min_rise]
set mean  [mean_clock_arrival clk]
puts [format "views: %s reference %s, early %.2f ps, late %.2f ps, mean clock arrival %.2f ps" \
    $label [get_full_name $reference] $early $late $mean]

# The SDC runs in an interpreter of its own, whose constraint commands write
# themselves out with the delays resolved. Any other command stops the run.
proc plain_sdc {sdc_file out_file title label late early} {
    set sandbox [interp create]
    $sandbox eval {
        set lines {}
        proc object {command args} { return "\[$command [list {*}$args]\]" }
        foreach command {get_ports get_clocks get_lib_cells get_pins} {
            interp alias {} $command {} object $command
        }
        proc all_inputs {} { return {[all_inputs]} }
        proc all_outputs {} { return {[all_outputs]} }
        proc at_mean_arrival {clock} { return [list -clock $clock -reference_pin mean] }
        proc source {args} {}
        proc emit {words} {
            set text {}
            foreach word $words {
                if {[string index $word 0] eq "\["} {
                    lappend text $word
                } else {
                    lappend text [list $word]
                }
            }
            lappend ::lines [join $text " "]
        }
        proc set_driving_cell {args} {}
        foreach command {create_clock set_clock_uncertainty set_case_analysis set_timing_derate set_load} {
            proc $command {args} "emit \[linsert \$args 0 $command\]"
        }
    }
    $sandbox alias port_delay port_delay $sandbox
    foreach command {set_input_delay set_output_delay} {
        $sandbox eval [list proc $command {args} "port_delay $command \$args"]
    }
    set ::views_late $late
    set ::views_early $early

    set text [read_text $sdc_file]
    set out "# ----------------------------------------------------------------------------\n"
    append out "# [file tail $out_file] : $title, made by make views\n"
    append out "# ----------------------------------------------------------------------------\n"
    append out "# Times in ps, loads in fF, for $label only. The port budgets of the source\n"
    append out "# count from the register nearest the mean clock arrival. Here they count\n"
    append out "# from the clock edge at clk, with that register's arrival added:\n"
    append out [format "# %.2f ps early, %.2f ps late. Output paths lose the credit of the clock\n" $early $late]
    append out "# path that they share with that register, so their delays are slightly\n"
    append out "# tighter. The chip's own drivers replace the block's.\n"
    set chunk {}
    set banner 1
    foreach line [split $text \n] {
        if {$banner} {
            if {[regexp {^#} $line]} continue
            set banner 0
        }
        append chunk $line \n
        if {![info complete $chunk]} continue
        set trimmed [string trim $chunk]
        if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
            append out [string map {"from the mean clock arrival at the registers" "from the clock edge at clk"} $chunk]
        } else {
            $sandbox eval {set lines {}}
            $sandbox eval $chunk
            foreach emitted [$sandbox eval {set lines}] {
                append out $emitted \n
            }
        }
        set chunk {}
    }
    interp delete $sandbox
    write_text $out_file [regsub -all {\n{3,}} $out "\n\n"]
}

# A delay that names the reference register becomes one from the clock edge.
proc port_delay {sandbox command words} {
    set reference ""
    set bound ""
    set rest {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -reference_pin { set reference [lindex $words [incr index]] }
            -max - -min    { set bound $word }
            default        { lappend rest $word }
        }
    }
    if {$reference ne ""} {
        if {$bound eq ""} {
            error "views: $command with a reference and neither -max nor -min"
        }
        # rest: -clock CLOCK VALUE OBJECTS
        if {[llength $rest] != 4 || [lindex $rest 0] ne "-clock"} {
            error "views: unexpected $command $words"
        }
        lassign $rest - clock value objects
        if {$command eq "set_input_delay"} {
            set shift [expr {$bound eq "-max" ? $::views_late : $::views_early}]
            set value [expr {$value + $shift}]
        } else {
            set shift [expr {$bound eq "-max" ? $::views_early : $::views_late}]
            set value [expr {$value - $shift}]
        }
        set rest [list -clock $clock [format %.2f $value] $objects]
    }
    set words [concat [list $command] [lrange $rest 0 1] [expr {$bound ne "" ? $bound : {}}] [lrange $rest 2 end]]
    $sandbox eval [list emit $words]
}

plain_sdc $func_sdc ${prefix}_func_$corner.sdc "functional mode of $design at $label" $label $late $early
plain_sdc constraints/shift.sdc ${prefix}_shift_$corner.sdc "scan shift of $design at $label" $label $late $early
