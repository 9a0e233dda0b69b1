# dolphin_psb clock trees, timing repair after the trees, detailed placement
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] report.tcl]
load_stage 5_place
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Tool settings of the top's layout, if the tool set gives any
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }

# Clock wires are estimated on M5, where the trees are routed, not by the platform's mean of layers
set_wire_rc -clock -layer M5

# Trees
# BUFx12 in LVT at every level, as in the partition. The partitions' views carry the latency from
# their clock pins to their registers (about 270 to 340 ps at SS on clk), and the tree builder
# counts it, so that the top's own registers meet the partitions' registers, not their pins.
# The clock nets get no wider spacing: the global router took it off many of them in the spine
# to make room, and the tree then read up to 110 ps of skew on the global routes.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_buffer BUFx12_ASAP7_75t_L -max_slew 40 -max_skew 25 -distance_between_buffers 70 \
    -apply_ndr none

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
detailed_placement

# Port buffers
# Timing-driven placement may take out the buffer that buffer_ports put on a port, which leaves
# the port on logic or on a partition pin. Such a port gets a new buffer, kept from later repairs
# by dont_touch.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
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
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_back_end 6_cts
report_partition_clocks 6_cts
save_stage 6_cts
