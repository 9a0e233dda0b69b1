# Top scan chains by location, with the swap and stitch procedures of the partition
source [file join [file dirname [info script]] .. psb_port scan.tcl]

# Chains 64 to 70 on clk, 71 on ring_clk. The partitions' chains 0 to 63 run from the top's
# scan ports straight to their pins and are left as they are.
#
# The clock tree splits the spine into a north and a south half at its root, so no clk chain
# crosses between them. Chains 64 to 67 take strips of the north half from west to east and 68 to
# 70 strips of the south half, each out from its end of the spine and back, so that both of its
# ends lie at its ports. After the clock tree the chains are stitched again by leaf (restitch_chains).
proc out_and_back {flops from_north} {
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [center $inst x] }]]
    lassign [split_even [lmap item $by_x { lindex $item 0 }] 2] west east
    set out [lsort -integer {*}[expr {$from_north ? "-decreasing" : ""}] -index 1 \
        [lmap inst $west { list $inst [center $inst y] }]]
    set back [lsort -integer {*}[expr {$from_north ? "" : "-decreasing"}] -index 1 \
        [lmap inst $east { list $inst [center $inst y] }]]
    return [lmap item [concat $out $back] { lindex $item 0 }]
}

# Middle of the spine: the channel between the second and third rows of partitions
proc spine_middle {block} {
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "psb_port"} continue
        set box [$inst getBBox]
        lappend edges [$box yMin] [$box yMax]
    }
    set edges [lsort -integer -unique $edges]
    set count [llength $edges]
    return [expr {([lindex $edges [expr {$count / 2 - 1}]] + [lindex $edges [expr {$count / 2}]]) / 2}]
}

# Top scan flops by clock and half of the spine
proc top_scan_flops {block} {
    set middle [spine_middle $block]
    set flops {north {} south {} ring {}}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        switch [clock_source [$inst findITerm CLK]] {
            clk { dict lappend flops [expr {[center $inst y] > $middle ? "north" : "south"}] $inst }
            ring_clk { dict lappend flops ring $inst }
            default { error "scan: no clock port found behind [$inst getName]" }
        }
    }
    return $flops
}

proc stitch_top_chains {} {
    set block [ord::get_db_block]
    set flops [top_scan_flops $block]
    set chain 64
    foreach {half count} {north 4 south 3} {
        set by_x [lsort -integer -index 1 [lmap inst [dict get $flops $half] { list $inst [center $inst x] }]]
        foreach strip [split_even [lmap item $by_x { lindex $item 0 }] $count] {
            set order [out_and_back $strip [expr {$half eq "north"}]]
            stitch $block $chain $order
            puts "scan: chain $chain on clk, $half half, [llength $order] flops"
            incr chain
        }
    }
    set order [out_and_back [dict get $flops ring] 0]
    stitch $block 71 $order
    puts "scan: chain 71 on ring_clk, [llength $order] flops"

    # The scan outputs shared one tie cell, which now drives nothing
    foreach inst [$block getInsts] {
        if {![string match TIELO* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm L] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}

# Chains stitched again once the clock tree stands, so that a shift path joins two leaves of the
# tree only where a chain steps from one leaf's flops to the next. The strips and the way out and
# back are those of stitch_top_chains, taken leaf by leaf.
proc restitch {block chain flops} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] eq "A" && [string match BUF* [[[$term getInst] getMaster] getName]]} {
            set net [[[$term getInst] findITerm Y] getNet]
        }
    }
    foreach inst $flops {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $net
        set net [[$inst findITerm QN] getNet]
    }
    foreach term [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
        if {[$term isOutputSignal]} {
            set pin [[$term getInst] findITerm A]
            $pin disconnect
            $pin connect $net
        }
    }
}

proc leaf_order {flops strips from_north} {
    set leaves {}
    foreach inst $flops {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set groups {}
    dict for {net members} $leaves {
        set x 0.0
        set y 0.0
        foreach inst $members {
            set x [expr {$x + [center $inst x]}]
            set y [expr {$y + [center $inst y]}]
        }
        set count [llength $members]
        lappend groups [list $members [expr {$x / $count}] [expr {$y / $count}] $count]
    }

    # Strips of leaves from west to east, of about equal flop count
    set total [llength $flops]
    set orders {}
    set strip {}
    set sum 0
    set cut 1
    foreach group [lsort -real -index 1 $groups] {
        lappend strip $group
        incr sum [lindex $group 3]
        if {$sum >= $cut * $total / $strips && $cut < $strips} {
            lappend orders $strip
            set strip {}
            incr cut
        }
    }
    lappend orders $strip

    set chains {}
    foreach strip $orders {
        set half [expr {[llength $strip] / 2}]
        set west [lrange $strip 0 [expr {$half - 1}]]
        set east [lrange $strip $half end]
        set out_sort [expr {$from_north ? "-decreasing" : "-increasing"}]
        set back_sort [expr {$from_north ? "-increasing" : "-decreasing"}]
        set order {}
        foreach {part sort} [list $west $out_sort $east $back_sort] {
            foreach group [lsort -real $sort -index 2 $part] {
                set by_y [lsort -integer $sort -index 1 [lmap inst [lindex $group 0] { list $inst [center $inst y] }]]
                lappend order {*}[lmap item $by_y { lindex $item 0 }]
            }
        }
        lappend chains $order
    }
    return $chains
}

proc restitch_chains {} {
    set block [ord::get_db_block]
    set flops [top_scan_flops $block]
    set chain 64
    foreach {half count} {north 4 south 3} {
        foreach order [leaf_order [dict get $flops $half] $count [expr {$half eq "north"}]] {
            restitch $block $chain $order
            puts "scan: chain $chain on clk, $half half, [llength $order] flops by leaf"
            incr chain
        }
    }
    set order [lindex [leaf_order [dict get $flops ring] 1 0] 0]
    restitch $block 71 $order
    puts "scan: chain 71 on ring_clk, [llength $order] flops by leaf"

    # Buffers left driving nothing once their shift path went
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
            set found 1
        }
    }
    puts "scan: $removed buffers removed with their shift paths"
}
