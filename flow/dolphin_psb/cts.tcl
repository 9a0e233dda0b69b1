# dolphin_psb clock trees, scan order by leaf, timing repair after the trees, detailed placement
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] scan.tcl]
load_stage 5_place

set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]

# Tool settings of the top's layout, if the tool set gives any
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

# Clock wires are estimated on M5, where the leaf trees are routed
set_wire_rc -clock -layer M5
source [file join [file dirname [info script]] clock.tcl]

# Hand-placed tree cells
# The trunk is BUFx16f, which drives its 95 um of wire about 5 ps faster a stage than BUFx12 and
# has room for the branch points' two wires. Delay chains and pads are BUFx12, like the partition's
# tree.
set strong [$db findMaster BUFx16f_ASAP7_75t_L]
set trunk_nets {}
set trunk_cells {}
proc tree_buffer {name x y input {master ""}} {
    if {$master eq ""} { set master $::clock_buffer }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend ::trunk_cells $inst
    return $net
}

# Buffers from beside a port to a point, at most about 80 um apart. At 94 um the ring_clk feed
# read 64.8 ps of slew at SS at one buffer's input, over the 60 ps limit.
proc port_chain {name port x y} {
    set net [[$::block findBTerm $port] getNet]
    set box [[$::block findBTerm $port] getBBox]
    set x0 [$box xMin]
    set y0 [expr {max([$box yMin], [dbu 1])}]
    set steps [expr {max(1, int(ceil(double(abs($y - $y0) + abs($x - $x0)) / [dbu 80.0])))}]
    for {set step 0} {$step <= $steps} {incr step} {
        set share [expr {double($step) / $steps}]
        set net [tree_buffer ${name}_$step [expr {$x0 + $share * ($x - $x0)}] [expr {$y0 + $share * ($y - $y0)}] $net $::strong]
        lappend ::trunk_nets $net
    }
    return $net
}

# Sinks of a clock port's net, taken off it: partition pins by partition, the rest by row
proc take_sinks {port} {
    set net [[$::block findBTerm $port] getNet]
    set partitions {}
    set rows {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        $term disconnect
        if {[[$inst getMaster] getName] eq "psb_port"} {
            dict set partitions [$inst getName] $term
        } else {
            dict lappend rows [row_of [center $inst y]] $term
        }
    }
    return [dict create partitions $partitions rows $rows]
}

# clk
# The port feeds a root in the middle of the spine. From there the trunk runs north and south to
# a branch point between two rows, and on to a tap level with each row, the same length of wire
# and number of buffers to every tap. Each tap drives a buffer at each of its two partitions' clk
# pins and a delay chain to the row's own registers, whose length stands in for the partitions'
# own tree: their registers are clocked that long after their pins.
set clk_sinks [take_sinks clk]
set trunk [port_chain clk_feed clk [expr {$spine_x - [dbu 8]}] $root_y]
set trunk [tree_buffer clk_root $spine_x $root_y $trunk $strong]
lappend trunk_nets $trunk
set branch_n [tree_buffer clk_north $spine_x [expr {($root_y + $north_y) / 2}] $trunk $strong]
lappend trunk_nets $branch_n
set branch_n [tree_buffer clk_branch_north $spine_x $north_y $branch_n $strong]
set branch_s [tree_buffer clk_south $spine_x [expr {($root_y + $south_y) / 2}] $trunk $strong]
lappend trunk_nets $branch_s
set branch_s [tree_buffer clk_branch_south $spine_x $south_y $branch_s $strong]
lappend trunk_nets $branch_n $branch_s

set tap_nets {}
foreach row {0 1 2 3} feed [list $branch_n $branch_n $branch_s $branch_s] \
        from [list $north_y $north_y $south_y $south_y] {
    set net [tree_buffer clk_to_tap$row [expr {$spine_x + [dbu 4]}] [expr {($from + [lindex $taps $row]) / 2}] $feed $strong]
    lappend trunk_nets $net
    set net [tree_buffer clk_tap$row [expr {$spine_x + [dbu 8]}] [lindex $taps $row] $net $strong]
    lappend trunk_nets $net
    lappend tap_nets $net
}

# Partition pins, each behind a buffer of its own halfway from the tap to the pin and a second one
# in the spine beside the pin. The partition's own wire from the pin to its root buffer adds to
# the wire that the last buffer drives: driven from halfway, the root buffers' inputs read up to
# 72 ps of slew at SS in flat timing, over the 60 ps limit.
foreach row {0 1 2 3} {
    foreach side {west east} {
        set inst [dict get [lindex $rows $row] $side]
        set term [dict get $clk_sinks partitions [$inst getName]]
        lassign [$term getAvgXY] found pin_x pin_y
        set x [expr {($pin_x + $spine_x + [dbu 8]) / 2}]
        set y [expr {($pin_y + [lindex $taps $row]) / 2}]
        set net [tree_buffer clk_[$inst getName] $x $y [lindex $tap_nets $row]]
        set inward [expr {$spine_x > $pin_x ? [dbu 2] : -[dbu 4]}]
        set net [tree_buffer clk_[$inst getName]_pin [expr {$pin_x + $inward}] $pin_y $net]
        $term connect $net
    }
}


# Row registers: a delay chain from the tap to the middle of the row's registers, then one
# buffer in the middle of the row's clock gates and one in the middle of its free registers, each
# the root of a leaf tree
set chain_stages 1
set leaf_nets {}
foreach row {0 1 2 3} {
    set gates {}
    set free {}
    foreach term [dict get $clk_sinks rows $row] {
        if {[string match ICG* [[[$term getInst] getMaster] getName]]} {
            lappend gates $term
        } else {
            lappend free $term
        }
    }
    lassign [centre [concat $gates $free]] x y
    set x0 [expr {$spine_x + [dbu 8]}]
    set y0 [lindex $taps $row]
    set net [lindex $tap_nets $row]
    for {set stage 1} {$stage <= $chain_stages} {incr stage} {
        set share [expr {double($stage) / $chain_stages}]
        set net [tree_buffer clk_delay${row}_$stage [expr {$x0 + $share * ($x - $x0)}] \
            [expr {$y0 + $share * ($y - $y0)}] $net]
        lappend trunk_nets $net
    }
    foreach kind {gates free} {
        set terms [set $kind]
        if {![llength $terms]} continue
        lassign [centre $terms] x y
        set leaf [tree_buffer clk_${kind}$row $x $y $net]
        foreach term $terms { $term connect $leaf }
        lappend leaf_nets $leaf
    }
    puts [format "cts: row %d, %d clock gates and %d registers on clk, centre %.1f, %.1f um" \
        $row [llength $gates] [llength $free] [um $x] [um $y]]
}

# Gated branches get leaf trees of their own, each behind a BUFx12 beside its gate. The gates are
# ICGx1, too weak for the wire to a root that the tree builder puts among the registers.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[clock_source [$inst findITerm CLK]] ne "clk"} continue
    set gated [[$inst findITerm GCLK] getNet]
    lassign [$inst getLocation] x y
    set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]_root
    set buffer [odb::dbInst_create $block $clock_buffer $name]
    $buffer setLocation $x [expr {$y + [dbu 0.27]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach term [$gated getITerms] {
        if {[$term isOutputSignal]} continue
        $term disconnect
        $term connect $net
    }
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $net
    lappend trunk_cells $buffer
    lappend leaf_nets $net
}

# ring_clk
# The same trunk, with less care: the ring's period is eight times the core's. Each tap's net
# takes both partitions' ring_clk pins and the row's ring registers, and the tree builder
# balances them with the partitions' latency from their timing views.
set ring_sinks [take_sinks ring_clk]
set ring_x [expr {$spine_x - [dbu 16]}]
set trunk [port_chain ring_feed ring_clk [expr {$ring_x - [dbu 8]}] $root_y]
set trunk [tree_buffer ring_root $ring_x $root_y $trunk $strong]
lappend trunk_nets $trunk

# A BUFx16f every 47 um: at 95 um, as on clk, the ring's branch points read up to 72 ps of slew
# on the routes, over the limit
proc ring_run {name x from to input {leaf 0} {to_x ""}} {
    if {$to_x eq ""} { set to_x $x }
    set steps [expr {max(1, int(ceil((abs($to - $from) + abs($to_x - $x)) / double([dbu 47]))))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set share [expr {$step / double($steps)}]
        set input [tree_buffer ${name}_$step [expr {$x + ($to_x - $x) * $share}] \
            [expr {$from + ($to - $from) * $share}] $input $::strong]
        if {!$leaf || $step < $steps} { lappend ::trunk_nets $input }
    }
    return $input
}
set branch_n [ring_run ring_north $ring_x $root_y $north_y $trunk]
set branch_s [ring_run ring_south $ring_x $root_y $south_y $trunk]
foreach row {0 1 2 3} feed [list $branch_n $branch_n $branch_s $branch_s] \
        from [list $north_y $north_y $south_y $south_y] {
    # The tap stands in the middle of its sinks, so that the leaf tree's root is beside it
    set terms [lmap side {west east} { dict get $ring_sinks partitions [[dict get [lindex $rows $row] $side] getName] }]
    set points [lmap term $terms { lrange [$term getAvgXY] 1 2 }]
    if {[dict exists $ring_sinks rows $row]} {
        foreach term [dict get $ring_sinks rows $row] {
            lappend points [list [center [$term getInst] x] [center [$term getInst] y]]
        }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
    set net [ring_run ring_tap$row $ring_x $from $y $feed 1 $x]
    foreach side {west east} {
        [dict get $ring_sinks partitions [[dict get [lindex $rows $row] $side] getName]] connect $net
    }
    if {[dict exists $ring_sinks rows $row]} {
        foreach term [dict get $ring_sinks rows $row] { $term connect $net }
    }
    lappend leaf_nets $net
}

# Trunk wires on M6 and M7 at twice the width and spacing
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers M6-M7 [$net getName]
}
global_connect
detailed_placement

# Leaf trees
# BUFx12 in LVT, as in the partition, with the same slew aim. At most 50 um apart: at 70 um, as in
# the partition, the levels above the leaves read up to 70 ps on the routes in the spine.
clock_tree_synthesis -clk_nets [lmap net $leaf_nets { $net getName }] \
    -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_buffer BUFx12_ASAP7_75t_L -max_slew 40 -max_skew 25 -distance_between_buffers 50 \
    -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay chains
# Each row's registers are brought level with the partitions' registers: the partition pin's
# arrival plus the partition's own register latency. The leaf trees differ in depth, so each
# clock gate's branch and the free registers' branch first get buffers in front until they meet
# the row's latest branch. Then the row's delay chain is lengthened to the partitions, or, where
# the row's registers come later, the partitions' pin buffers wait for them.
balance_clocks cts {} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
foreach inst $trunk_cells { set_dont_touch [$inst getName] }
foreach net $trunk_nets { set_dont_touch [$net getName] }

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
# Timing-driven placement may take out the buffer that buffer_ports put on a port, which leaves
# the port on logic or on a partition pin. Such a port gets a new buffer, kept from later repairs
# by dont_touch.
set port_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set count 0
foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL" || [$port getName] in {clk ring_clk}} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set unbuffered 0
    foreach term [$net getITerms] {
        if {![string match BUF* [[[$term getInst] getMaster] getName]]} { set unbuffered 1 }
    }
    if {!$unbuffered} continue
    set name [string map {[ _ ] _} [$port getName]]
    set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
    set inner [odb::dbNet_create $block port_net_$name]
    foreach term [$net getITerms] {
        $term disconnect
        $term connect $inner
    }
    if {[$port getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr count
}
puts "cts: $count ports buffered again"
global_connect
detailed_placement

# Port budgets follow the tree: the constraints are read again once the latencies exist
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $root/constraints/$::env(DESIGN).sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup at SS in the functional mode, as in placement. Hold at FF with scan_en free, so that the
# shift paths are repaired too, with a margin for the flat timing of partition and top. Setup
# keeps a margin for the global routes, as in placement.
repair_timing -setup -setup_margin 50
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
free_delay_cells
boundary_hold_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_back_end 6_cts
report_partition_clocks 6_cts
save_stage 6_cts
