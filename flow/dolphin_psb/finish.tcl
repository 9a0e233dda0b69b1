# dolphin_psb fill and the final database
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] report.tcl]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
load_stage 9_eco
set_routing_layers -signal M2-M7 -clock M4-M7
set_propagated_clock [all_clocks]

# Fill every gap of the rows in the spine and channels, decaps first; the taps and endcaps stay.
# A filler takes the threshold implant of its neighbours, so all three flavours are offered.
filler_placement {DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement

# The decaps' M1 lies beside the routed pins, so the router's checker runs again on the filled rows
set markers $build/reports/final_drc.rpt
drt::check_drc -output_file $markers

save_stage final

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
set count [count_matches $markers {violation type}]
report_back_end final [list "router markers after fill" $count]
report_partition_clocks final
