# psb_port routing, in two saved steps (STEP): global, detail
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] report.tcl]
set ::clock_tree_built 1

switch $::env(STEP) {
    global {
        load_stage 6_cts

        # Spare groups for later changes in metal, legalized among the placed cells
        source [file join [file dirname [info script]] spares.tcl]

        set_propagated_clock [all_clocks]
        set_wire_rc -clock -layer M5

        # Capacity
        # M2 carries most pin access and the rails' neighbours, M5 and M6 lose tracks to the straps
        set_global_routing_layer_adjustment M2 0.45
        set_global_routing_layer_adjustment M3-M4 0.25
        set_global_routing_layer_adjustment M5-M6 0.2

        set congestion $build/reports/7_congestion.rpt
        file delete $congestion
        global_route -congestion_report_file $congestion

        # The designed clk tree (CLOCK_TREE=designed) is balanced again on the global routes
        if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "designed"} {
            source [file join [file dirname [info script]] designed_clock.tcl]
            balance_on_global_routes
        }

        # Repair on the global routes, then route what the repair changed
        estimate_parasitics -global_routing
        global_route -start_incremental
        repair_design
        repair_timing -setup
        free_delay_cells
        repair_timing -hold -hold_margin $hold_margin
        detailed_placement
        global_route -end_incremental
        check_placement

        # The technology LEF has no antenna rules and the kit has no diode, so this only counts
        set antennas [check_antennas]

        estimate_parasitics -global_routing
        lassign [congestion_counts $congestion] full overflow
        report_back_end 7_global_route [list "gcells over capacity" $overflow "gcells at capacity" $full \
            "antenna violations" $antennas]
        save_stage 7_global_route
    }

    detail {
        load_stage 7_global_route
        set_propagated_clock [all_clocks]

        set markers $build/reports/8_route_drc.rpt
        detailed_route -output_drc $markers -bottom_routing_layer M2 -top_routing_layer M6 \
            -droute_time_limit 3600 -verbose 1

        # Hold again on extracted wires, which read up to 12 ps worse than the global routes at
        # the ports; the new buffers and the cells they push aside are routed again
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $build/8_route.spef
        read_spef $build/8_route.spef
        global_route -start_incremental
        free_delay_cells
        repair_timing -hold -hold_margin $hold_margin
        detailed_placement
        global_route -end_incremental
        detailed_route -output_drc $markers -bottom_routing_layer M2 -top_routing_layer M6 \
            -droute_time_limit 3600 -verbose 1
        set antennas [check_antennas]

        # Saved before extraction, which drops the router's patches
        save_stage 8_route

        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $build/8_route.spef
        read_spef $build/8_route.spef
        set count [count_matches $markers {violation type}]
        report_back_end 8_route [list "router markers" $count "antenna violations" $antennas]
    }
}
