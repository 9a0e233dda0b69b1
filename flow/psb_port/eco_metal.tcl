# psb_port change in metal alone, rehearsed on the release 1.2 partition: REVISION goes from 1 to
# 2 by moving the first input of a bit's gate to the other tie cell of its pair. No cell is added,
# removed or moved, and the fill stays, so only the wires of the moved nets change.
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] report.tcl]
set ::clock_tree_built 1
load_stage 0_start
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set log [open $build/reports/eco_changes.txt w]

set revision 2
set moved {}
for {set bit 0} {$bit < 8} {incr bit} {
    set prefix "u_ring_node.g_revision\\\[$bit\\\].u_revision"
    set gate [$block findInst $prefix.u_gate]
    set high [$block findInst $prefix.u_tie_high]
    set low [$block findInst $prefix.u_tie_low]
    if {$gate eq "NULL" || $high eq "NULL" || $low eq "NULL"} { error "metal: no gate or tie pair for REVISION bit $bit" }
    set wanted [expr {($revision >> $bit) & 1 ? [[$high findITerm H] getNet] : [[$low findITerm L] getNet]}]
    set input [$gate findITerm A]
    set old [$input getNet]
    if {$old eq $wanted} continue
    $input disconnect
    $input connect $wanted
    lappend moved $old $wanted
    puts $log "REVISION bit $bit: [$gate getName]/A from [$old getName] to [$wanted getName]"
}
if {![llength $moved]} { error "metal: REVISION is already $revision" }

# The moved nets alone lose their wires and are routed again
global_route -start_incremental
foreach net $moved {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts $log "nets routed again: [llength $moved]"
global_route -end_incremental
set markers $build/reports/eco_route_drc.rpt
detailed_route -output_drc $markers -bottom_routing_layer M2 -top_routing_layer M6 \
    -droute_time_limit 3600 -verbose 1
set antennas [check_antennas]
check_placement
save_stage final

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
close $log
report_back_end final [list "router markers" [count_matches $markers {violation type}] "antenna violations" $antennas]
