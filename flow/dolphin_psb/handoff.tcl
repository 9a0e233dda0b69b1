# dolphin_psb hand-off views (VIEW): abstract (LEF and netlist), or the timing view of one corner
# (SS, TT or FF). Each corner is written in a session with only its own libraries and the
# partition's view of the same corner, since with several loaded every view takes the slow
# corner's clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set root [file normalize [file join [file dirname [info script]] .. ..]]
set build $::env(BUILD_DIR)
set port_views $::env(PORT_VIEWS)
set out $::env(HANDOFF_DIR)
set work $::env(WORK_DIR)
set design $::env(DESIGN)
set view $::env(VIEW)
set macros {fakeram_256x64 fakeram7_256x34 fakeram7_64x28}
set_thread_count $::env(THREADS)
file mkdir $out $work

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_lef $port_views/psb_port.lef

set corner [expr {$view eq "abstract" ? "SS" : $view}]
foreach vt {LVT RVT SLVT} {
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
}
foreach macro $macros {
    read_liberty $libs/$macro.lib
}
read_liberty $port_views/psb_port_$corner.lib
read_db $build/final.odb

switch $view {
    abstract {
        # Supply pins where the bumps land: each 16 um pad on the M9 straps of its own net beneath
        # it, as the bump plan places them. The database has only the straps' ends at the die edge.
        set block [ord::get_db_block]
        source [file join [file dirname [info script]] bump_grid.tcl]
        set pad 16.0
        set m9 [[ord::get_db_tech] findLayer M9]
        set landed {VDD 0 VSS 0}
        for {set row 0} {$row < $bump_rows} {incr row} {
            for {set column 0} {$column < $bump_columns} {incr column} {
                set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
                set x [expr {$bump_x0 + $column * $bump_pitch}]
                set y [expr {$bump_y0 + $row * $bump_pitch}]
                set bterm [$block findBTerm $net]
                foreach swire [[$block findNet $net] getSWires] {
                    foreach box [$swire getWires] {
                        if {[$box isVia] || [$box getTechLayer] ne $m9} continue
                        set strap_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                        if {abs($strap_x - $x) > $pad / 2} continue
                        set bottom [ord::microns_to_dbu [expr {$y - $pad / 2}]]
                        set top [ord::microns_to_dbu [expr {$y + $pad / 2}]]
                        if {[$box yMin] > $bottom || [$box yMax] < $top} continue
                        set pin [odb::dbBPin_create $bterm]
                        odb::dbBox_create $pin $m9 [$box xMin] $bottom [$box xMax] $top
                        $pin setPlacementStatus FIRM
                        dict incr landed $net
                    }
                }
            }
        }
        puts "abstract: M9 supply pins under the bumps, VDD [dict get $landed VDD], VSS [dict get $landed VSS]"

        # Every layer in use is blocked over the die
        write_abstract_lef -bloat_occupied_layers $out/$design.lef
        write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/$design.v
    }
    default {
        # Constraints without the input drivers, which belong to the switch around the block
        set source [open $root/constraints/$design.sdc]
        set text [read $source]
        close $source
        set sdc $work/${design}_views.sdc
        set file [open $sdc w]
        foreach line [split $text "\n"] {
            if {![string match "set_driving_cell *" $line]} { puts $file $line }
        }
        close $file

        # The final stage's parasitics, extracted with the kit's one set of rules
        read_spef $build/final.spef
        set ::clock_tree_built 1
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
        report_checks -path_delay min_max -digits 1 > $work/${design}_$corner.timing.txt
    }
}
