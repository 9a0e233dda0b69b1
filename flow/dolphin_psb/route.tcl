# dolphin_psb routing, in two saved steps (STEP): global, detail
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] report.tcl]
set ::clock_tree_built 1

# Setup is repaired in the functional mode, hold with scan_en free for the shift paths
set ::env(SIGNOFF_MODE) func

# Top signals on M2 to M7; M8 and M9 carry power alone
set top_signal_layers M2-M7
set top_clock_layers M4-M7

switch $::env(STEP) {
    global {
        load_stage 6_cts
        set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

        # Spare groups for later changes in metal, legalized among the placed cells
        source [file join [file dirname [info script]] spares.tcl]

        if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
        set_propagated_clock [all_clocks]
        set_wire_rc -clock -layer M5

        # Capacity
        # M2 carries most pin access and the rails' neighbours. The crossbar runs north and south
        # on M3, M5 and M7 down the spine, where M5 and M7 also lose tracks to the straps.
        set_global_routing_layer_adjustment M2 0.45
        set_global_routing_layer_adjustment M3-M4 0.25
        set_global_routing_layer_adjustment M5-M7 0.25

        set congestion $build/reports/7_congestion.rpt
        file delete $congestion
        global_route -congestion_report_file $congestion

        # The clock trees on the global routes: each row's branches and the rows against the
        # partitions are balanced again, as after the tree
        source [file join [file dirname [info script]] clock.tcl]
        estimate_parasitics -global_routing
        balance_clocks grt {global_route -start_incremental} {
            global_connect
            detailed_placement
            global_route -end_incremental
            estimate_parasitics -global_routing
        }

        # Repair on the global routes, then route what the repair changed. The new routes of the
        # crossbar differ from those that the first repair saw, so a second round follows.
        foreach round {1 2} {
            estimate_parasitics -global_routing
            global_route -start_incremental
            repair_design
            repair_timing -setup
            detailed_placement
            global_route -end_incremental
        }

        # Hold at FF with scan_en free, for the shift paths too
        unset_case_analysis [get_ports scan_en]
        estimate_parasitics -global_routing
        global_route -start_incremental
        free_delay_cells
        boundary_hold_margin
        repair_timing -hold -hold_margin $hold_margin
        detailed_placement
        global_route -end_incremental
        check_placement

        # The technology LEF has no antenna rules and the kit has no diode, so this only counts
        set antennas [check_antennas]

        set_case_analysis 0 [get_ports scan_en]
        estimate_parasitics -global_routing
        lassign [congestion_counts $congestion] full overflow
        report_back_end 7_global_route [list "gcells over capacity" $overflow "gcells at capacity" $full \
            "antenna violations" $antennas]
        report_partition_clocks 7_global_route
        save_stage 7_global_route
    }

    detail {
        load_stage 7_global_route
        set_routing_layers -signal $top_signal_layers -clock $top_clock_layers
        if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
        set_propagated_clock [all_clocks]

        set markers $build/reports/8_route_drc.rpt
        detailed_route -output_drc $markers -bottom_routing_layer M2 -top_routing_layer M7 \
            -droute_time_limit 3600 -verbose 1

        # Slew, load and hold again on extracted wires, with scan_en free. A long wire from the
        # spine to a port read 347 ps of slew here after passing on the global routes. Slew keeps
        # a margin of 10%: sign-off read a ring net into u_port6 at 332 ps against its limit of
        # 320 ps, where the flow read it under the limit.
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $build/8_route.spef
        read_spef $build/8_route.spef
        global_route -start_incremental
        repair_design -slew_margin 10

        # Setup on extracted wires in the functional mode: the ports into the partitions lose
        # about 35 ps from the global routes, as their clock paths are derated over the whole tree
        repair_timing -setup -setup_margin 15
        unset_case_analysis [get_ports scan_en]
        free_delay_cells
        boundary_hold_margin
        repair_timing -hold -hold_margin $hold_margin

        # Hold in the scan shift mode too, where rst_n, ring_rst_n and mbist_start are clocked
        # inputs with hold checks into their synchronizers. The functional mode's exceptions on
        # them go first, since reading the shift constraints would keep them.
        unset_path_exceptions -hold -from [get_ports {rst_n mbist_start}]
        unset_path_exceptions -hold -from [get_ports ring_rst_n]
        read_sdc $root/constraints/$::env(DESIGN)_shift.sdc
        set_propagated_clock [all_clocks]
        free_delay_cells
        boundary_hold_margin
        repair_timing -hold -hold_margin $hold_margin

        # The repair leaves the input of mbist_start's synchronizer at about +1 ps, under its
        # margin, and sign-off reads it 2 ps worse; a buffer of its own at the flop gives it room
        insert_buffer -load_pins [get_pins {u_mbist_start.u_sync.meta$_DFF_P_/D}] \
            -buffer_cell BUFx2_ASAP7_75t_L -buffer_name mbist_start_hold -net_name mbist_start_held

        # The new buffers and the cells they push aside are routed again
        detailed_placement
        global_route -end_incremental
        detailed_route -output_drc $markers -bottom_routing_layer M2 -top_routing_layer M7 \
            -droute_time_limit 3600 -verbose 1

        # Back to the functional mode for the report. It gives rst_n, ring_rst_n and mbist_start
        # no input delay; the shift mode's are set to 0, which times them as unclocked.
        read_sdc $root/constraints/$::env(DESIGN).sdc
        set_input_delay 0 -clock clk [get_ports {rst_n mbist_start}]
        set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
        set_propagated_clock [all_clocks]
        set antennas [check_antennas]

        # Saved before extraction, which drops the router's patches
        save_stage 8_route

        set_case_analysis 0 [get_ports scan_en]
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $build/8_route.spef
        read_spef $build/8_route.spef
        set count [count_matches $markers {violation type}]
        report_back_end 8_route [list "router markers" $count "antenna violations" $antennas]
        report_partition_clocks 8_route
    }
}
