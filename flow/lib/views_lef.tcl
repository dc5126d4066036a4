# ----------------------------------------------------------------------------
# views_lef.tcl : LEF abstract of the L-shaped block
# ----------------------------------------------------------------------------

source flow/lib/settings.tcl
source [settings_file setup.tcl]
source [settings_file clock.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(FLOW_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    set text [format %.3f [expr {double($value) / $dbu}]]
    return [string trimright [string trimright $text 0] .]
}

proc rect {box} {
    return [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]]
}

# ============================================================================
# Outline
# ============================================================================

set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die dx] != [$die dy]} {
    error "views_lef: the die is no square at the origin"
}
set side [microns [$die dx]]
set half [microns [expr {[$die dx] / 2}]]
set outline [list 0 0 $side 0 $side $half $half $half $half $side 0 $side]

# ============================================================================
# Pins
# ============================================================================

# Signal pins keep their shapes on M4 and M5. The supply pins are the M8 and
# M9 straps that the grid left as pins.
set ports [dict create]
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] $bterm
}
set pins {}
foreach name [lsort -dictionary [dict keys $ports]] {
    set bterm [dict get $ports $name]
    set use  [$bterm getSigType]
    if {$name eq $clock_port} {
        set use CLOCK
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend shapes [[$box getTechLayer] getName] [rect $box]
        }
    }
    if {![dict size $shapes]} {
        error "views_lef: port $name has no pin shape"
    }

    append pins "  PIN $name\n"
    append pins "    DIRECTION [$bterm getIoType] ;\n"
    append pins "    USE $use ;\n"
    append pins "    PORT\n"
    dict for {layer rects} $shapes {
        append pins "      LAYER $layer ;\n"
        foreach rect [lsort -dictionary $rects] {
            append pins "        RECT $rect ;\n"
        }
    }
    append pins "    END\n"
    append pins "  END $name\n"
}

# ============================================================================
# Obstructions
# ============================================================================

# M1 to M7 are closed over the L and open in the notch. The OVERLAP polygon
# goes last: a reader whose technology lacks that layer drops the rest of
# the group after it, and so keeps the metal obstructions.
set obstructions "  OBS\n"
foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if {[$layer getType] ne "ROUTING" || ![regexp {^M([1-7])$} $name]} continue
    append obstructions "    LAYER $name ;\n"
    append obstructions "      RECT 0 0 $side $half ;\n"
    append obstructions "      RECT 0 $half $half $side ;\n"
}
append obstructions "    LAYER OVERLAP ;\n"
append obstructions "      POLYGON $outline ;\n"
append obstructions "  END\n"

# ============================================================================
# File
# ============================================================================

set name [file tail $::env(FLOW_OUT)]
set text "# ----------------------------------------------------------------------------\n"
append text "# $name : abstract of smr, made by make views\n"
append text "# ----------------------------------------------------------------------------\n"
append text "VERSION 5.8 ;\n"
append text "BUSBITCHARS \"\[\]\" ;\n"
append text "DIVIDERCHAR \"/\" ;\n"
append text "\n"
append text "MACRO $design\n"
append text "  CLASS BLOCK ;\n"
append text "  FOREIGN $design 0 0 ;\n"
append text "  ORIGIN 0 0 ;\n"
append text "  SIZE $side BY $side ;\n"
append text $pins
append text $obstructions
append text "END $design\n"
append text "\n"
append text "END LIBRARY\n"

set channel [open $::env(FLOW_OUT) w]
puts -nonewline $channel $text
close $channel
puts "views_lef: wrote $::env(FLOW_OUT), [llength [$block getBTerms]] pins, outline $outline"
