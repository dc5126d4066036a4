# ----------------------------------------------------------------------------
# eco2_apply.tcl : change list applied to a layout's connections
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_of {path number} {
    global block
    if {![regexp {^(.+)/([^/]+)$} $path -> name pin]} { error "line $number: no INSTANCE/PIN in $path" }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "line $number: no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "line $number: no pin $pin on $name" }
    return $iterm
}

set number 0
set file [open $::env(CHANGE_LIST)]
foreach line [split [read $file] \n] {
    incr number
    set fields [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {[llength $fields] == 0} continue
    lassign $fields operation path net_name

    switch -- $operation {
        add {
            lassign $fields - name master_name x y orient
            if {$orient eq ""} { set orient N }
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} { error "line $number: no master $master_name" }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90} $orient]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
        }
        free - cut {
            set iterm [pin_of $path $number]
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
                error "line $number: $path is not on $net_name"
            }
            $iterm disconnect
        }
        connect {
            set iterm [pin_of $path $number]
            if {[$iterm getNet] ne "NULL"} { error "line $number: $path is on [[$iterm getNet] getName] already" }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
            $iterm connect $net
        }
        default {
            error "line $number: unknown operation $operation"
        }
    }
}
close $file
