# dolphin_psb spare groups: a grid along the spine and a group at both mouths of every channel
source [file join [file dirname [info script]] .. spares.tcl]
set block [ord::get_db_block]
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set middle_x [expr {($core_x0 + $core_x1) / 2}]

# Partitions by column; the spine lies between the columns
set columns {left {} right {}}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [box_microns [$inst getBBox]]
    dict lappend columns [expr {[lindex $box 0] < $middle_x ? "left" : "right"}] $box
}
set spine_x0 [tcl::mathfunc::max {*}[lmap box [dict get $columns left] { lindex $box 2 }]]
set spine_x1 [tcl::mathfunc::min {*}[lmap box [dict get $columns right] { lindex $box 0 }]]
puts [format "spares: spine %.2f to %.2f um" $spine_x0 $spine_x1]

# Channels of each column: the gaps between its partitions and to the north and south edges.
# Every channel gets a group where it meets the die's edge channel and one where it opens into
# the spine, for the hops and port buffers that sit in it. The channel is 8 um tall, so these
# points take no margin; the legalizer finds the group free sites along the channel's rows.
set mouths {}
foreach column {left right} {
    set edges [list $core_y0]
    foreach box [lsort -real -index 1 [dict get $columns $column]] {
        lappend edges [lindex $box 1] [lindex $box 3]
    }
    lappend edges $core_y1
    set outer_x [expr {$column eq "left" ? ($core_x0 + [tcl::mathfunc::min {*}[lmap box [dict get $columns left] { lindex $box 0 }]]) / 2
        : ($core_x1 + [tcl::mathfunc::max {*}[lmap box [dict get $columns right] { lindex $box 2 }]]) / 2}]
    set inner_x [expr {$column eq "left" ? $spine_x0 + 4.0 : $spine_x1 - 4.0}]
    foreach {y0 y1} $edges {
        set y [expr {($y0 + $y1) / 2}]
        lappend mouths [list $outer_x $y] [list $inner_x $y]
    }
}

# Groups for 1.5% of the placed cells: the mouths', and the rest on the widest pitch that fits
# them into the spine, 4 um clear of the partitions
set count [spare_group_count 0.015]
set keep_outs [spare_keep_outs]
set margin 4.0
set spine [list [list $spine_x0 $core_y0 $spine_x1 $core_y1]]
set pitch [spare_pitch $spine [expr {$count - [llength $mouths]}] $margin $keep_outs]
puts [format "spares: %d groups wanted, %d at the channel mouths, spine pitch %.1f um" $count \
    [llength $mouths] $pitch]
foreach point [concat $mouths [spare_grid $spine $pitch $margin $keep_outs]] {
    add_spare_group {*}$point
}

legalize_spares
report_spares
