# psb_port hand-off views (VIEW): abstract (LEF, netlist, constraints), or the timing view and
# parasitics of one corner (SS, TT or FF). Each corner is written in a session with only its own
# libraries, since with several loaded every view takes the slow corner's clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set root [file normalize [file join [file dirname [info script]] .. ..]]
set build $::env(BUILD_DIR)
set views $build/views
set design $::env(DESIGN)
set view $::env(VIEW)
set macros {fakeram_256x64 fakeram7_256x34 fakeram7_64x28}
set_thread_count $::env(THREADS)
file mkdir $views

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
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
read_db $build/final.odb
source $root/flow/cuts.tcl
set_cut_resistance

# Constraints without the input drivers: the model would count the driving cell into every arc,
# and the top has its own drivers
set source [open $root/constraints/$design.sdc]
set text [read $source]
close $source
set sdc $views/${design}_views.sdc
set out [open $sdc w]
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell *" $line]} { puts $out $line }
}
close $out
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

switch $view {
    abstract {
        # Supply pins are the M6 straps; every layer up to M6 is blocked over the die
        write_abstract_lef -bloat_occupied_layers $views/$design.lef
        write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/$design.v
        write_sdc -map_hpins $views/$design.sdc
    }
    default {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $views/${design}_$corner.spef
        read_spef $views/${design}_$corner.spef
        write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
        report_checks -path_delay min_max -digits 1 > $views/${design}_$corner.timing.txt
    }
}
