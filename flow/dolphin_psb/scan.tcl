# Top scan chains by location, with the swap and stitch procedures of the partition
source [file join [file dirname [info script]] .. psb_port scan.tcl]

# Chains 64 to 70 on clk, 71 on ring_clk. The partitions' chains 0 to 63 run from the top's
# scan ports straight to their pins and are left as they are.
#
# The spine is tall and narrow and the scan ports sit on its south edge, so each clk chain takes a
# strip of the spine of equal count from west to east. It runs north along the west half of its
# strip and back south along the east half, so that both of its ends lie at the ports.
proc up_and_back {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [center $inst x] }]]
    lassign [split_even [lmap item $by_x { lindex $item 0 }] 2] west east
    set north [lsort -integer -index 1 [lmap inst $west { list $inst [center $inst y] }]]
    set south [lsort -integer -decreasing -index 1 [lmap inst $east { list $inst [center $inst y] }]]
    return [lmap item [concat $north $south] { lindex $item 0 }]
}

proc stitch_top_chains {} {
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

    set by_x [lsort -integer -index 1 [lmap inst $core { list $inst [center $inst x] }]]
    set chain 64
    foreach strip [split_even [lmap item $by_x { lindex $item 0 }] 7] {
        set flops [up_and_back $strip]
        stitch $block $chain $flops
        puts "scan: chain $chain on clk, [llength $flops] flops"
        incr chain
    }
    stitch $block 71 [up_and_back $ring]
    puts "scan: chain 71 on ring_clk, [llength $ring] flops"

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
