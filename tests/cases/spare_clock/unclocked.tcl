# spare flip-flops with their clock pins on the island's tie-low net, as
# a layout without spare gates would hold them
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_sdff_[0-9]+$} [$inst getName] -> island]} continue
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect [$block findNet spare_${island}_tie_low]
}
