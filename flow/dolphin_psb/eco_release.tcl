# dolphin_psb release 1.2 ECO on a copy of the routed 1.1 top: spare cell groups, their tie nets
# routed, and fill, written as the ECO's own final stage
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] report.tcl]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
load_stage 0_start
set_routing_layers -signal M2-M7 -clock M4-M7
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Fill out, so that the spares find free sites in the rows
set before [llength [$block getInsts]]
remove_fillers
puts "fill removed: [expr {$before - [llength [$block getInsts]]}] cells"

# Parasitics of the routed start, for the hold ECO below, before the spares' open tie nets exist
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_start.spef
read_spef $build/eco_start.spef

source [file join [file dirname [info script]] spares.tcl]

# Hold ECO: the ECO'd partition's views moved boundary arcs by more than 2 ps (its report
# compare_views.txt), so hold is repaired again on the extracted wires with those views, in both
# modes as the routing stage does. Start cells are held, so the repair only adds buffers, and only
# at the ends that miss the margin: the 1.1 stages padded the narrow ones already, and the setup ECO
# then took back what setup needed.
set start_insts [lmap inst [$block getInsts] { if {[string match $spare_prefix* [$inst getName]]} continue; set inst }]
foreach inst $start_insts { $inst setDoNotTouch 1 }
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
free_delay_cells
boundary_hold_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
unset_path_exceptions -hold -from [get_ports {rst_n mbist_start}]
unset_path_exceptions -hold -from [get_ports ring_rst_n]
read_sdc $root/constraints/$::env(DESIGN)_shift.sdc
set_propagated_clock [all_clocks]
free_delay_cells
boundary_hold_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
read_sdc $root/constraints/$::env(DESIGN).sdc
set_input_delay 0 -clock clk [get_ports {rst_n mbist_start}]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_propagated_clock [all_clocks]

# The repair puts a whole delay cell on an end that misses its margin by a fraction of a
# picosecond. On a link input into a partition that costs the setup that the 1.1 setup ECO won
# back, so each new hold cell takes, of these, the one that leaves most setup at SS while its hold
# at FF keeps the margin.
set start_names {}
foreach inst $start_insts { dict set start_names [$inst getName] 1 }
set new_cells [lmap inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]] || [string match $spare_prefix* [$inst getName]]} continue
    set inst
}]
unset_case_analysis [get_ports scan_en]
boundary_hold_margin
free_delay_cells
proc through_slack {name kind corner} {
    set paths [find_timing_paths -through [get_pins $name/A] -path_delay $kind -corner $corner]
    if {![llength $paths]} { return 1e9 }
    return [get_property [lindex $paths 0] slack]
}
foreach inst $new_cells {
    set name [$inst getName]
    set best ""
    set best_setup -1e9
    foreach master {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R} {
        replace_cell $name $master
        set hold [through_slack $name min ff]
        set setup [through_slack $name max ss]
        if {$hold >= $hold_margin && $setup > $best_setup} {
            set best $master
            set best_setup $setup
        }
    }
    if {$best eq ""} { error "hold ECO: no cell keeps the hold margin at $name" }
    replace_cell $name $best
    puts [format "hold ECO cell sized: %s %s, setup %.1f ps at SS, hold %.1f ps at FF" $name $best \
        $best_setup [through_slack $name min ff]]
}
set_case_analysis 0 [get_ports scan_en]
foreach inst $start_insts { $inst setDoNotTouch 0 }
keep_spares

# The hold cells are legalized with every other cell locked, and their nets routed again
set hold_cells [lmap inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]] || [string match $spare_prefix* [$inst getName]]} continue
    set inst
}]
puts "hold ECO: [llength $hold_cells] cells added"
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]] || [string match $spare_prefix* [$inst getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $hold_cells {
    puts "hold ECO cell: [$inst getName] [[$inst getMaster] getName]"
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

# Only the tie nets and the hold cells' nets are new. Every other net keeps its wires, which the
# router loads as they are.
global_route -end_incremental

# On a routed block the router can stop on a pin that the change did not touch, whose way in a
# new neighbour now blocks. The nets of the pins that the error names lose their wires, and the
# route runs again, at most twice.
set markers $build/reports/eco_route_drc.rpt
proc route_spares {markers} {
    detailed_route -output_drc $markers -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_time_limit 3600 -verbose 1
}
for {set attempt 1} {1} {incr attempt} {
    if {![catch {route_spares $markers} message]} break
    set freed 0
    foreach word [regexp -all -inline {[^\s'"]+/[^\s'",.]+} $message] {
        set term [$block findITerm $word]
        if {$term eq "NULL" || [$term getNet] eq "NULL" || [[$term getNet] getWire] eq "NULL"} continue
        odb::dbWire_destroy [[$term getNet] getWire]
        incr freed
    }
    if {$attempt == 3 || !$freed} { error $message }
    puts "detailed route, attempt $attempt stopped on $freed pins: their nets are routed again"
}
set open 0
foreach net [$block getNets] {
    if {[string match $spare_prefix* [$net getName]] && [$net getWire] eq "NULL"} { incr open }
}
if {$open} { error "spares: $open tie nets without wire" }

# Fill, as the 1.1 finish stage does
filler_placement {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement
set final_markers $build/reports/final_drc.rpt
drt::check_drc -output_file $final_markers

save_stage final

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_back_end final [list "spare groups" [llength $spare_groups] \
    "router markers" [count_matches $markers {violation type}] \
    "router markers after fill" [count_matches $final_markers {violation type}]]
report_partition_clocks final
