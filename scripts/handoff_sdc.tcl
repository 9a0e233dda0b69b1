# Constraints of one mode (MODE) as sign-off reads them, with the port budgets' reference
# registers resolved on the final layout
source [file join [file dirname [info script]] .. flow common.tcl]
set design $::env(DESIGN)
set mode $::env(MODE)
if {$design eq "dolphin_psb"} {
    source $root/flow/dolphin_psb/views.tcl
}
read_db $build/final.odb

# Parasitics first, so that the register nearest the mean clock arrival is picked from extracted
# latencies at both corners
foreach corner {ss ff} {
    read_spef -corner $corner $::env(SPEF)
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $root/constraints/[expr {$mode eq "func" ? "$design.sdc" : "${design}_shift.sdc"}]
set_propagated_clock [all_clocks]
file mkdir $::env(HANDOFF_DIR)
write_sdc -map_hpins $::env(HANDOFF_DIR)/${design}_$mode.sdc
