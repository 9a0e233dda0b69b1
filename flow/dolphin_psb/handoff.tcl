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
