# psb_port spare groups: a grid over the rows on both sides of the store's SRAM column
source [file join [file dirname [info script]] .. spares.tcl]
set block [ord::get_db_block]
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# The store SRAMs, with their halos and pin channels, stand in one column through the core
set column_x0 $core_x1
set column_x1 $core_x0
set column_y0 $core_y1
set column_y1 $core_y0
set store_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend store_boxes [box_microns [$inst getBBox]] }
}
foreach blockage [$block getBlockages] {
    set inst [$blockage getInstance]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend store_boxes [box_microns [$blockage getBBox]]
    }
}
foreach box $store_boxes {
    set column_x0 [expr {min($column_x0, [lindex $box 0])}]
    set column_x1 [expr {max($column_x1, [lindex $box 2])}]
    set column_y0 [expr {min($column_y0, [lindex $box 1])}]
    set column_y1 [expr {max($column_y1, [lindex $box 3])}]
}
puts [format "spares: SRAM column %.2f to %.2f um" $column_x0 $column_x1]

# Groups for 1.5% of the placed cells, on the widest pitch that fits them into the two bands.
# The margin keeps each point 4 um inside its band and off the other SRAMs' halos and channels,
# so that the legalizer finds the group's 13 cells free sites round it.
set bands [list [list $core_x0 $core_y0 $column_x0 $core_y1] [list $column_x1 $core_y0 $core_x1 $core_y1]]
set keep_outs [spare_keep_outs]
set margin 4.0
set count [spare_group_count 0.015]
set pitch [spare_pitch $bands $count $margin $keep_outs]
puts [format "spares: %d groups wanted, pitch %.1f um" $count $pitch]
foreach point [spare_grid $bands $pitch $margin $keep_outs] {
    add_spare_group {*}$point
}

# The rows between the column and the core's edge, too low for the grid's margin, get a group in
# their middle; the bands' groups are over 40 um from there
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set middle [expr {($column_x0 + $column_x1) / 2}]
foreach {y0 y1} [list $core_y0 $column_y0 $column_y1 $core_y1] {
    if {$y1 - $y0 >= 2 * $row_height} {
        add_spare_group $middle [expr {($y0 + $y1) / 2}]
    }
}

legalize_spares
report_spares
