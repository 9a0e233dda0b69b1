# psb_port clock tree stage with the clk tree designed from the floorplan in place of the builder's
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
load_stage 5_place
source [file join [file dirname [info script]] designed_clock.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

# Clock wires are estimated on M5, where the tree is routed, not by the platform's mean of layers
set_wire_rc -clock -layer M5

# clk pin
# Moved to the middle of the spine edge, between the second and third slices' data pins, where the
# trunk is shortest. The placement was made with the pin where the stock flow puts it, and the
# views of this partition no longer match the top's.
set slices {}
foreach inst [$block getInsts] {
    if {[regexp {g_bank\\?\[0\\?\]\.g_slice\\?\[(\d)\\?\]} [$inst getName] -> slice]} {
        dict set slices $slice [$inst getBBox]
    }
}
set clk_y [ord::dbu_to_microns [expr {([[dict get $slices 1] yMax] + [[dict get $slices 2] yMin]) / 2}]]
set die_urx [ord::dbu_to_microns [[$block getDieArea] xMax]]
place_pin -pin_name clk -layer M4 -location [list $die_urx $clk_y] -force_to_die_boundary

# Sinks
# Every clock pin is taken off clk: clock gates, free registers and SRAMs
set clk_net [[$block findBTerm clk] getNet]
set gates {}
set free {}
set srams {}
foreach term [$clk_net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$master isBlock]} {
        lappend srams $term
    } elseif {[string match ICG* [$master getName]]} {
        lappend gates $term
    } else {
        lappend free $term
    }
    $term disconnect
}

# Clock gates
# A gate with up to four leaves within 40 um is an ICGx4 and drives them, at their middle. A larger
# one is an ICGx8DC driving a BUFx16f in the middle of each such group of leaves (its parts), and
# is fed a level higher, from a branch, so that its registers come no later than the others. Where
# the parts spread over more than 60 um, the gate drives a BUFx24 in the middle of each four parts
# within 60 um, and is fed from the trunk, a level higher again.
set tree_cells {}
set leaf_count 0
set clock_nets {}
set trunk_nets {}
set tap_sinks {}
set branch_sinks {}
set trunk_sinks {}
set strong [$db findMaster BUFx16f_ASAP7_75t_L]
set root_buffer [$db findMaster BUFx24_ASAP7_75t_L]
foreach term $gates {
    set gate [$term getInst]
    set gated [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach load [$gated getITerms] {
        if {![$load isOutputSignal]} { lappend loads $load }
    }
    set name clk_[string map {\\ "" [ _ ] _ . _} [$gate getName]]
    set inputs [leaves $name $loads]
    set level tap
    if {[llength [bisect [lmap term $inputs { term_point $term }] 4 [dbu 40]]] > 1} {
        set inputs [drivers ${name}_part $strong $inputs 4 [dbu 40]]
        set level branch
        if {[llength [bisect [lmap term $inputs { term_point $term }] 4 [dbu 60]]] > 1} {
            set inputs [drivers ${name}_split $root_buffer $inputs 4 [dbu 60]]
            lappend trunk_nets {*}[output_nets $inputs]
            set level trunk
        }
        lappend trunk_nets $gated
    }
    $gate swapMaster [$db findMaster [expr {$level eq "tap" ? "ICGx4_ASAP7_75t_L" : "ICGx8DC_ASAP7_75t_L"}]]
    lappend ${level}_sinks [$gate findITerm CLK]
    lassign [middle [lmap term $inputs { term_point $term }]] x y
    set box [$gate getBBox]
    $gate setLocation [expr {round($x - [$box dx] / 2)}] [expr {round($y - [$box dy] / 2)}]
    foreach term $inputs { $term connect $gated }
    lappend clock_nets $gated
}

# Free registers
lappend tap_sinks {*}[leaves clk_free $free]

# SRAM drivers
# Each SRAM gets a BUFx12 of its own 1 um off its clock pin, since the pin's 25 fF would slow a tap
set clock_buffer [$db findMaster BUFx12_ASAP7_75t_L]
foreach term $srams {
    set inst [$term getInst]
    lassign [$term getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
        set x [expr {[$box xMax] + [dbu 1.0] + [$clock_buffer getWidth] / 2}]
    } else {
        set x [expr {[$box xMin] - [dbu 1.0] - [$clock_buffer getWidth] / 2}]
    }
    set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]_clkbuf
    set sram_driver [driver $name $clock_buffer $x $pin_y [list $term]]
    lappend tap_sinks [$sram_driver findITerm A]
}

# Taps, branches, trunk and root
# The tap sinks are halved until each region holds at most twelve within 35 um, fed by a BUFx16f
# tap at its middle. The taps and the larger gates are halved the same way into branches of at
# most eight within 60 um, each behind a BUFx24, the branches and the largest gates into trunk
# groups of at most six within 70 um, and those into groups of four within 70 um, each behind a
# BUFx24. A BUFx24 root, fed from the port, drives the last. No wire of the tree then runs much
# over 60 um: a root that drove twelve branches over 290 um of wire read up to 121 ps of slew at
# them on the routes.
set tap_inputs [drivers clk_tap $strong $tap_sinks 12 [dbu 35]]
set branch_inputs [drivers clk_branch $root_buffer [concat $tap_inputs $branch_sinks] 8 [dbu 60]]
set trunk_inputs [drivers clk_trunk $root_buffer [concat $branch_inputs $trunk_sinks] 6 [dbu 70]]
set group_inputs [drivers clk_root $root_buffer $trunk_inputs 4 [dbu 70]]
set root_cell [driver clk_root $root_buffer {*}[middle [lmap term $group_inputs { term_point $term }]] $group_inputs]
[$root_cell findITerm A] connect $clk_net
lappend trunk_nets {*}[output_nets [concat $tap_inputs $branch_inputs $trunk_inputs $group_inputs \
    [$root_cell findITerm A]]]
puts [format "cts: %d leaves, %d taps, %d branches, %d trunk cells, %d below the root; %d tap sinks, %d gates at the branches, %d at the trunk" \
    $leaf_count [llength $tap_inputs] [llength $branch_inputs] [llength $trunk_inputs] [llength $group_inputs] \
    [llength $tap_sinks] [llength $branch_sinks] [llength $trunk_sinks]]
puts [format "cts: root at %.1f, %.1f um" [ord::dbu_to_microns [center $root_cell x]] \
    [ord::dbu_to_microns [center $root_cell y]]]

# Trunk wires, and those from the large gates to their parts, on M5 and M6 at twice the width and
# spacing
create_ndr -name clock_trunk -width {M4:M6 *2} -spacing {M4:M6 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers M5-M6 [$net getName]
}
global_connect
detailed_placement

# ring_clk
# At an eighth of the rate, ring_clk keeps the builder's tree from its port: BUFx12 in LVT, the
# flops' threshold, at most 70 um apart
clock_tree_synthesis -clk_nets [[[$block findBTerm ring_clk] getNet] getName] \
    -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_buffer BUFx12_ASAP7_75t_L -max_slew 40 -max_skew 25 -distance_between_buffers 70 \
    -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance on the placement's estimates
balance_clocks cts {} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

# Every cell and net of the tree is kept from the repairs, which would otherwise buffer the gated
# nets and undo the balance
foreach inst $tree_cells { set_dont_touch [$inst getName] }
foreach net [concat $clock_nets [list $clk_net]] { set_dont_touch [$net getName] }

# Scan chains by leaf
restitch_chains
detailed_placement

# Port buffers
rebuffer_ports
global_connect
detailed_placement

# Port budgets follow the tree: the constraints are read again once the latencies exist
set ::clock_tree_built 1
read_sdc $root/constraints/$::env(DESIGN).sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup at SS, then hold at FF with the kit's delay cells and the margin of flow/common.tcl
repair_timing -setup
free_delay_cells
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_back_end 6_cts
save_stage 6_cts
