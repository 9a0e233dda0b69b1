# psb_port placement, in three saved steps (STEP): global, scan, detail
source [file join [file dirname [info script]] .. common.tcl]
set here [file dirname [info script]]

switch $::env(STEP) {
    global {
        load_stage 2_pdn

        # Port buffers first, so that the placer puts them beside their pins
        buffer_ports

        # The cells fill about 35% of the room left beside the SRAMs; 0.6 keeps each unit
        # together and leaves the channels at the SRAM pins open
        global_placement -timing_driven -density 0.6
        save_stage 3_global_place
    }

    scan {
        load_stage 3_global_place
        source $here/scan.tcl
        stitch_scan_chains
        save_stage 4_scan
    }

    detail {
        load_stage 4_scan
        estimate_parasitics -placement

        # Slew, load and fan-out first; scan_en gets its buffer tree here
        repair_design
        detailed_placement

        # Setup at SS with the scan flops, clock gates, derates and uncertainty of the SDC; hold
        # waits for the clock tree
        estimate_parasitics -placement
        repair_timing -setup
        detailed_placement
        check_placement

        estimate_parasitics -placement
        report_stage 5_place
        save_stage 5_place
    }
}
