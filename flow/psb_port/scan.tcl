# Scan insertion by odb: swap after the floorplan, stitch by location after global placement

# Every DFFHQNx flop becomes the SDFHx of its size; both have D, CLK and QN. The synchronizer
# flops (psb_sync, with their asynchronous reset) have no scan twin and stay out of the chains.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set scan_en [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [[$inst getMaster] getName] -> size]} continue
        if {[regexp {\.u_[a-z_]*sync\.} [$inst getName]]} continue
        # odb swaps only between masters with the same pins, so the flop is built anew under its
        # own name and wired as before
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_L] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $scan_en
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {1} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
}

proc center {inst axis} {
    set box [$inst getBBox]
    if {$axis eq "x"} {
        return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cuts a list into count parts of equal length, in order
proc split_even {items count} {
    set parts {}
    set total [llength $items]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        lappend parts [lrange $items $first $last]
    }
    return $parts
}

# Serpentine order: bands from south to north, alternately run west or east first
proc serpentine {flops bands west_first} {
    set rows [lsort -integer -index 1 [lmap inst $flops { list $inst [center $inst y] }]]
    set order {}
    set west $west_first
    foreach band [split_even $rows $bands] {
        set sorted [lsort -integer -index 1 [lmap item $band { list [lindex $item 0] [center [lindex $item 0] x] }]]
        if {!$west} { set sorted [lreverse $sorted] }
        foreach item $sorted { lappend order [lindex $item 0] }
        set west [expr {!$west}]
    }
    return $order
}

# One chain: scan_in to the first SI, each QN to the next SI, the last QN to the buffer that
# drives scan_out, which the RTL ties low until now
proc stitch {block chain flops} {
    set in [$block findBTerm "scan_in\[$chain\]"]
    set net [$in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in connect $net
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set qn [$inst findITerm QN]
        set net [$qn getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $qn connect $net
        }
    }
    set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach term [$out getITerms] {
        if {[$term isOutputSignal]} { set buffer [$term getInst] }
    }
    set input [$buffer findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $net
    if {[llength [$tie getITerms]] == 1} {
        set cell [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $tie
    }
}

# Seven chains on clk in horizontal bands of equal count, each run in four folds from the spine
# edge and back; one chain on ring_clk in two folds from the outer edge
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set core {}
    set ring {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        switch [clock_source [$inst findITerm CLK]] {
            clk { lappend core $inst }
            ring_clk { lappend ring $inst }
            default { error "scan: no clock port found behind [$inst getName]" }
        }
    }
    set by_height [lsort -integer -index 1 [lmap inst $core { list $inst [center $inst y] }]]
    set chain 0
    foreach band [split_even $by_height 7] {
        set flops [serpentine [lmap item $band { lindex $item 0 }] 4 0]
        stitch $block $chain $flops
        puts "scan: chain $chain on clk, [llength $flops] flops"
        incr chain
    }
    stitch $block 7 [serpentine $ring 2 1]
    puts "scan: chain 7 on ring_clk, [llength $ring] flops"
}

# Middle of a list of instances
proc inst_middle {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set x [expr {$x + [center $inst x]}]
        set y [expr {$y + [center $inst y]}]
    }
    set count [expr {max(1, [llength $insts])}]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Scan chains by leaf
# Once the tree stands, each chain is stitched again leaf by leaf, so that a shift path joins two
# leaves only where the chain steps from one leaf's flops to the next. A chain runs out from its
# scan_in along one half of its band and back to its scan_out along the other.
proc halves {flops} {
    set leaves {}
    foreach inst $flops {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set groups [lmap {net members} $leaves { list $members {*}[inst_middle $members] }]
    set by_y [lsort -real -index 2 $groups]
    set half [expr {[llength $by_y] / 2}]
    set low [lrange $by_y 0 [expr {$half - 1}]]
    set high [lrange $by_y $half end]
    return [list $low $high]
}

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

# Groups in order along x (east first when the ports are on the east edge), flops within a group
# the same way
proc run_along {groups east_first} {
    set sort [expr {$east_first ? "-decreasing" : "-increasing"}]
    set order {}
    foreach group [lsort -real $sort -index 1 $groups] {
        set by_x [lsort -integer $sort -index 1 [lmap inst [lindex $group 0] { list $inst [center $inst x] }]]
        lappend order {*}[lmap item $by_x { lindex $item 0 }]
    }
    return $order
}

proc restitch_chains {} {
    set block [ord::get_db_block]
    set core {}
    set ring {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        switch [clock_source [$inst findITerm CLK]] {
            clk { lappend core $inst }
            ring_clk { lappend ring $inst }
            default { error "scan: no clock port found behind [$inst getName]" }
        }
    }

    # Seven bands of leaves from the south, of about equal flop count
    set leaves {}
    foreach inst $core {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set groups [lsort -real -index 2 [lmap {net members} $leaves { list $members {*}[inst_middle $members] }]]
    set bands {}
    set band {}
    set sum 0
    set cut 1
    foreach group $groups {
        lappend band $group
        incr sum [llength [lindex $group 0]]
        if {$sum >= $cut * [llength $core] / 7 && $cut < 7} {
            lappend bands $band
            set band {}
            incr cut
        }
    }
    lappend bands $band

    set chain 0
    foreach band $bands {
        set half [expr {[llength $band] / 2}]
        set out [lrange $band 0 [expr {$half - 1}]]
        set back [lrange $band $half end]
        set order [concat [run_along $out 1] [run_along $back 0]]
        restitch $block $chain $order
        puts "scan: chain $chain on clk, [llength $order] flops in [llength $band] leaves"
        incr chain
    }

    # The ring chain's ports are on the west edge, scan_in below scan_out
    lassign [halves $ring] low high
    set in_y [[[$block findBTerm "scan_in\[7\]"] getBBox] yMin]
    set out_y [[[$block findBTerm "scan_out\[7\]"] getBBox] yMin]
    if {$in_y > $out_y} { lassign [list $high $low] low high }
    set order [concat [run_along $low 0] [run_along $high 1]]
    restitch $block 7 $order
    puts "scan: chain 7 on ring_clk, [llength $order] flops"

    # Buffers left driving nothing once their shift path went
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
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
