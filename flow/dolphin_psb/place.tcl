# dolphin_psb placement, in three saved steps (STEP): global, scan, detail
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] views.tcl]

switch $::env(STEP) {
    global {
        load_stage 2_pdn
        set_routing_layers -signal M2-M7 -clock M4-M7

        # Port buffers first, so that the placer puts them beside their pins in the edge channels
        buffer_ports

        # The crossbar's stages hold about a tenth of their bands. A low target density spreads
        # each output stage's multiplexers along its partition instead of piling them at the end
        # of the band nearest the other sources, where every bus of the spine would meet.
        global_placement -timing_driven -routability_driven -density 0.3

        # The spine regions guide the global placement alone. Repair buffers join no group, and
        # with the spine fenced from end to end the legalizer would push them out into the channels.
        set block [ord::get_db_block]
        foreach group [$block getGroups] {
            odb::dbGroup_destroy $group
        }
        foreach region [$block getRegions] {
            odb::dbRegion_destroy $region
        }
        save_stage 3_global_place
    }

    scan {
        load_stage 3_global_place
        source [file join [file dirname [info script]] scan.tcl]
        stitch_top_chains
        save_stage 4_scan
    }

    detail {
        load_stage 4_scan
        set_routing_layers -signal M2-M7 -clock M4-M7
        if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
        estimate_parasitics -placement

        # Slew, load and fan-out first, with scan_en free so that it gets its buffer tree
        repair_design
        detailed_placement

        # Setup repair sees the functional mode as sign-off times it, with test_mode and scan_en
        # held at 0. Left free they give it paths from the south edge of the spine to the far
        # partitions that no mode has, and it gives up on the rest. Setup at SS against the
        # partitions' views; hold waits for the clock tree. The margin keeps the drivers of the
        # crossbar's long wires large enough for the detours of global routing.
        set ::env(SIGNOFF_MODE) func
        read_sdc $root/constraints/$::env(DESIGN).sdc
        estimate_parasitics -placement
        repair_timing -setup -setup_margin 50
        detailed_placement
        check_placement

        estimate_parasitics -placement
        report_stage 5_place
        save_stage 5_place
    }
}
