# A level linked flat from its final netlists in one mode (MODE), with each partition copy's
# parasitics read into it, and the constraints read as sign-off reads them
source [file join [file dirname [info script]] .. flow common.tcl]
set design $::env(DESIGN)
set mode $::env(MODE)
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
# Linked by hierarchy, so that each partition copy's parasitics can be read under its instance
link_design -hier $design
set partitions [lmap cell [get_cells -quiet -filter "is_hierarchical == 1" *] { get_full_name $cell }]
foreach {corner tag} {ss SS ff FF} {
    read_spef -corner $corner $::env(SPEF_$tag)
    foreach partition $partitions {
        read_spef -corner $corner -path $partition $::env(PARTITION_SPEF_$tag)
    }
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
set sdc $root/constraints/[expr {$mode eq "func" ? "$design.sdc" : "${design}_shift.sdc"}]
read_sdc $sdc
set_propagated_clock [all_clocks]
