# ----------------------------------------------------------------------------
# scan_swap.tcl : replace flip-flops by their scan twins
# ----------------------------------------------------------------------------
# SDFH has the pins of DFFHQN (CLK, D, QN) and adds SE and SI. A twin of
# another footprint can't take over by swapMaster, so each flip-flop is made
# anew under its own name and the old one removed.

set block    [ord::get_db_block]
set scan_net [[$block findBTerm scan_en] getNet]
set swapped  0

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    if {![regexp {^(DFFHQNx[0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> kind flavor]} continue
    set twin [[ord::get_db] findMaster [dict get $scan_swap $kind]_$flavor]

    set name  [$inst getName]
    set nets  {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_net
    incr swapped
}

puts "scan: $swapped flip-flops swapped for scan flip-flops"
