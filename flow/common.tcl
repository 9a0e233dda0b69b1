# Libraries, corners and wire values shared by every stage
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set root [file normalize [file join [file dirname [info script]] ..]]
set build $::env(BUILD_DIR)
set macros {fakeram_256x64 fakeram7_256x34 fakeram7_64x28}
source [file join [file dirname [info script]] cuts.tcl]

# Partition signals route on M2 to M6 (the top owns M7 and up), clocks on M4 to M6
set signal_layers M2-M6
set clock_layers M4-M6
set_thread_count $::env(THREADS)

# Clocks stay ideal until a stage builds or loads the trees
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# Setup at SS (0.63 V, 100 C), hold at FF
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty -corner $corner $libs/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
    }
    # The SRAMs have a typical view only; the constraints derate it
    foreach macro $macros {
        read_liberty -corner $corner $libs/$macro.lib
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Load a saved stage, or the netlist for the first one
proc load_stage {name} {
    global build root
    if {$name eq "netlist"} {
        read_verilog $build/synth/synth.v
        link_design $::env(DESIGN)
    } else {
        read_db $build/$name.odb
    }
    set_cut_resistance
    read_sdc $root/constraints/$::env(DESIGN).sdc
    source $::platform/setRC.tcl
    if {$name ne "netlist"} {
        set_routing_layers -signal $::signal_layers -clock $::clock_layers
    }

    # The platform's bars, scan flops other than LVT, and plain flops, so that no repair turns
    # a scan flop back into one; instantiated clock gates stay as they are
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQ* SDF*_R SDF*_SL *DFF*_R *DFF*_SL}
}

# Hold repair margins in ps
# The top's is the worst amount by which the flow's routed hold at FF read above sign-off's on the
# same layout, over the endpoints that the repair leaves near its margin (under 25 ps in the flow),
# in both modes (runs/hold_margin.rst): 2.7 ps away from the partitions' pins, where it reached
# 10.3 ps and the top adds the rest (flow/dolphin_psb/views.tcl). Longer paths read up to 64 ps
# above sign-off (the ring), but hold far more slack than any margin.
# The partition read at most 2.4 ps above sign-off, but its boundary paths keep 9 ps: with less on
# its outputs the views' clock-to-output shortens, and the top spent 3,500 more hold buffers on its
# side of the same pins. The flow sets no margin on the paths to output ports alone, and 9 ps
# against 3 ps on the partition's other paths cost 83 hold buffers a copy.
set hold_margin [dict get {psb_port 9.0 dolphin_psb 3.0} $::env(DESIGN)]

# The constraints' hold uncertainty, in ps; one figure serves every clock
proc clock_hold_uncertainty {} {
    set source [open $::root/constraints/$::env(DESIGN).sdc]
    set found [regexp -line {^set_clock_uncertainty -hold ([\d.]+) \[all_clocks\]$} [read $source] -> value]
    close $source
    if {!$found} { error "hold: no set_clock_uncertainty -hold on all clocks in the constraints" }
    return $value
}

# Hold repair may use the kit's delay cells, which the platform bars with the other *xp* cells: one
# HB1 gives about 14 ps at FF, where buffers took three or four
proc free_delay_cells {} { unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}] }

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}

# Slack, area and threshold mix of a stage, into reports/NAME.txt
proc report_stage {name} {
    global build
    file mkdir $build/reports
    set report $build/reports/$name.txt
    set counts {L 0 R 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
            dict incr counts $vt
        }
    }
    set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
    set slvt [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]
    set setup [worst_slack -max -corner ss]
    set hold [worst_slack -min -corner ff]

    set out [open $report w]
    puts $out "stage $name"
    puts $out [format "setup WNS %.1f ps  TNS %.1f ps (ss)" $setup [total_negative_slack -max -corner ss]]
    puts $out [format "hold WNS %.1f ps  TNS %.1f ps (ff)" $hold [total_negative_slack -min -corner ff]]
    puts $out [format "cells %d  LVT %d  RVT %d  SLVT %d (%.1f%%)" $cells \
        [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt]
    close $out
    report_design_area >> $report
    report_checks -path_delay max -corner ss -group_path_count 10 -format end >> $report
    report_checks -path_delay max -corner ss -digits 1 >> $report
    report_checks -path_delay min -corner ff -digits 1 >> $report
    puts [exec cat $report | head -5]
}
