# psb_port clock tree, timing repair after the tree, detailed placement
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
load_stage 5_place
set block [ord::get_db_block]

# Clock wires are estimated on M5, where the tree is routed, not by the platform's mean of layers
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, balanced apart from the registers.
# Their pins are taken off clk here and hung on the register tree once it stands. An SRAM on a
# gated clock would lose its gate that way, so only pins on the clk port's own net are taken.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne "clk"} {
        error "cts: [$inst getName] is clocked by [[$pin getNet] getName], not by the clk port"
    }
    lappend srams $inst
    $pin disconnect
}

# Tree
# BUFx12 in LVT, the flops' threshold, at every level. The skew bound stops the builder spending
# skew on timing. The slew aim binds the leaves only; at 50 ps the nets above them, each with
# twenty BUFx12 inputs, reached 73 ps at SS and the clock gates 59 ps. At 40 ps, with the
# buffers at most 70 um apart, the tree stays under 60 ps and the clock pins under 45 ps at SS,
# for about 40 ps more latency.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_buffer BUFx12_ASAP7_75t_L -max_slew 40 -max_skew 25 -distance_between_buffers 70

# SRAMs on the register tree
# Each SRAM gets a BUFx12 of its own beside the leaf buffer of ungated clk registers that is
# nearest its clock pin, fed from the same net, so that it sits at the depth of the registers.
# The 25 fF of the pin would slow a shared leaf. The west bank's pins face the ingress, whose
# registers are all gated, so their nearest ungated leaf can be 90 um away.
proc ungated_leaf {inst} {
    while {1} {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master]} { return 0 }
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} { return 0 }
        set inst $driver
    }
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set registers 0
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "CLK" && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers && [ungated_leaf $inst]} {
        lappend leaves $inst
    }
}

set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach inst $srams {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set distance inf
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $leaf
        }
    }
    # A chain of BUFx12 at most 40 um apart, from beside the leaf buffer to 1 um off the pin
    set name [string map {\\ "" [ _ ] _} [$inst getName]]
    set net [[$best findITerm A] getNet]
    lassign [$best getLocation] leaf_x leaf_y
    set box [$inst getBBox]
    set gap [ord::microns_to_dbu 1.0]
    if {[$inst getOrient] eq "MY"} {
        set pin_x [expr {[$box xMax] + $gap}]
    } else {
        set pin_x [expr {[$box xMin] - $gap - [$buffer getWidth]}]
    }
    set steps [expr {max(1, int(ceil(double($distance) / [ord::microns_to_dbu 40.0])))}]
    for {set step 0} {$step < $steps} {incr step} {
        set driver [odb::dbInst_create $block $buffer ${name}_clkbuf$step]
        [$driver findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_clk$step]
        $net setSigType CLOCK
        [$driver findITerm Y] connect $net
        set share [expr {$steps > 1 ? double($step) / ($steps - 1) : 0.0}]
        $driver setLocation [expr {round($leaf_x + $share * ($pin_x - $leaf_x))}] [expr {round($leaf_y + $share * ($y - $leaf_y))}]
        $driver setPlacementStatus PLACED
    }
    $pin connect $net
    puts [format "cts: %s beside %s, %.1f um away, %d buffers" [$inst getName] [$best getName] [ord::dbu_to_microns $distance] $steps]
}
global_connect

# Short clocks
# A clock gate with few registers may be left driving them straight; each gets one buffer, so
# that every register is clocked through a tree.
set count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set direct 0
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "CLK" && ![string match ICG* [[[$term getInst] getMaster] getName]]} {
            incr direct
        }
    }
    if {$direct == 0} continue
    set name [string map {\\ ""} [$inst getName]]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name ${name}_clkbuf -net_name ${name}_gclk
    incr count
}
puts "cts: $count clock gates given a buffer"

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
