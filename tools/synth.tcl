# Synthesis of one level at the slow corner: gatesyn tools/synth.tcl LEVEL OUTDIR THREADS
lassign $argv level out threads
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
file mkdir $out
set_thread_count $threads

# Standard cells, LVT first: it sets the units and gives the flops
foreach vt {LVT RVT SLVT} {
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}

# SRAM macros last, since their Liberty counts in ns
set macros {fakeram_256x64 fakeram7_256x34 fakeram7_64x28}
foreach macro $macros {
    read_liberty $libs/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
source $platform/setRC.tcl

# Barred cells: the platform's list, scan flops and clock gates (placed by hand or by the scan
# step), DFFHQx4 (no scan twin), and every sequential cell but LVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *DFF*_R *DFF*_SL DH* DL*}

# Registers pair by name with the RTL for the register-level checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

set rtl [lsort [glob $root/rtl/*.sv]]
set package $root/rtl/psb_pkg.sv
set sources [concat [list $package] [lsearch -all -inline -not $rtl $package]]
if {$level eq "dolphin_psb"} {
    # The partition is hardened on its own and instanced as a block
    read_rtl -top $level -blackbox psb_port {*}$sources
} else {
    read_rtl -top $level {*}$sources
}
link_design $level
read_sdc -read_dir /opt/signoff $root/constraints/$level.sdc

# Instantiated clock gates stay, the always-enabled ones too
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# REVISION's tie pairs and gates stay, so that each bit can be stepped in metal
set_dont_touch [get_cells -hierarchical {*u_revision.u_tie_high *u_revision.u_tie_low *u_revision.u_gate}]

synthesize -effort high -stages $out/stages
write_netlist $out/synth.v

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# Threshold mix; the specification allows at most 32% SLVT
set counts {L 0 R 0 SL 0}
foreach cell [get_cells -hierarchical] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
        dict incr counts $vt
    }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set share [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
set report [open $out/vt.txt w]
puts $report [format "cells %d  LVT %d  RVT %d  SLVT %d  SLVT share %.1f%%" $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
close $report
puts [format "SLVT share %.1f%% of %d cells" $share $total]
if {$share > 32.0} {
    puts "ERROR: SLVT share above 32%"
    exit 1
}
