# Spare cell groups for later metal-only changes, shared by both levels

# Group contents
# Spares are RVT, which leaks about a tenth of LVT at TT (DFFHQNx1 115 pW against 1,111 pW over
# its states), in the smallest sizes that still drive a local net, because a spare sits idle on
# its tie for the life of the part and the few gates of a small change seldom set a path's speed.
set spare_prefix spare_
set spare_cells {
    nand2 NAND2xp5_ASAP7_75t_R 2
    nor2 NOR2xp33_ASAP7_75t_R 2
    inv INVx1_ASAP7_75t_R 2
    aoi21 AOI21xp5_ASAP7_75t_R 1
    oai21 OAI21xp5_ASAP7_75t_R 1
    xor2 XOR2xp5_ASAP7_75t_R 1
    ao22 AO22x1_ASAP7_75t_R 1
    buf BUFx4_ASAP7_75t_R 1
    flop DFFHQNx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_groups {}

# Cells in a group, the tie included
proc spare_group_size {} {
    set count 1
    foreach {kind master number} $::spare_cells { incr count $number }
    return $count
}

# Cells that a level places itself: logic, flops, trees, buffers and ties, without taps, endcaps,
# fill and spares
proc placed_cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::spare_prefix* [$inst getName]]} continue
        if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} { incr count }
    }
    return $count
}

# Groups for a share of the placed cells
proc spare_group_count {share} {
    return [expr {max(1, round($share * [placed_cell_count] / [spare_group_size]))}]
}

# Macros and their blockages, halos and channels, as boxes in microns
proc spare_keep_outs {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend boxes [box_microns [$inst getBBox]] }
    }
    foreach blockage [$block getBlockages] { lappend boxes [box_microns [$blockage getBBox]] }
    return $boxes
}

proc box_microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
}

# True where a box stays clear of every keep-out
proc box_clear {box keep_outs} {
    lassign $box x0 y0 x1 y1
    foreach keep_out $keep_outs {
        lassign $keep_out left bottom right top
        if {$x1 > $left && $x0 < $right && $y1 > $bottom && $y0 < $top} { return 0 }
    }
    return 1
}

proc spare_point_free {x y margin keep_outs} {
    return [box_clear [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] \
        [expr {$y + $margin}]] $keep_outs]
}

# Points of a grid on the pitch, centred in each band ({x0 y0 x1 y1}), that lie at least the
# margin inside their band and clear of the keep-outs
proc spare_grid {bands pitch margin keep_outs} {
    set points {}
    foreach band $bands {
        lassign $band x0 y0 x1 y1
        set width [expr {$x1 - $x0 - 2 * $margin}]
        set height [expr {$y1 - $y0 - 2 * $margin}]
        if {$width < 0 || $height < 0} continue
        set columns [expr {max(1, int(ceil($width / $pitch)))}]
        set rows [expr {max(1, int(ceil($height / $pitch)))}]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$x0 + $margin + ($column + 0.5) * $width / $columns}]
            for {set row 0} {$row < $rows} {incr row} {
                set y [expr {$y0 + $margin + ($row + 0.5) * $height / $rows}]
                if {[spare_point_free $x $y $margin $keep_outs]} { lappend points [list $x $y] }
            }
        }
    }
    return $points
}

# The widest pitch, in steps of 0.5 um, whose grid holds at least count points
proc spare_pitch {bands count margin keep_outs} {
    set area 0.0
    foreach band $bands {
        lassign $band x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set pitch [expr {ceil(2 * sqrt($area / $count)) / 2.0 + 5.0}]
    while {$pitch > 1.0 && [llength [spare_grid $bands $pitch $margin $keep_outs]] < $count} {
        set pitch [expr {$pitch - 0.5}]
    }
    return $pitch
}

# One group at a point in microns: its cells start there and are legalized later into the free
# sites round it. Every input, the flop's clock too, goes to the group's own tie-low; the outputs
# stay open.
proc add_spare_group {x y} {
    set block [ord::get_db_block]
    set group [format "%sg%02d" $::spare_prefix [llength $::spare_groups]]
    if {[$block findInst ${group}_tie] ne "NULL"} { error "spares: $group is there already" }
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]

    set tie [odb::dbInst_create $block [find_spare_master $::spare_tie] ${group}_tie]
    set net [odb::dbNet_create $block ${group}_tie_lo]
    [$tie findITerm L] connect $net
    set insts [list $tie]
    foreach {kind master number} $::spare_cells {
        for {set copy 0} {$copy < $number} {incr copy} {
            set inst [odb::dbInst_create $block [find_spare_master $master] ${group}_${kind}_$copy]
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} { $term connect $net }
            }
            lappend insts $inst
        }
    }
    foreach inst $insts {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    lappend ::spare_groups [list $group $insts]
    return $insts
}

proc find_spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no cell $name in the libraries" }
    return $master
}

# Legal places for the spares alone: every other placed cell is locked for the legalizer and
# set free again after it
proc legalize_spares {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match $::spare_prefix* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    global_connect
    keep_spares
}

# Every repair leaves the spare cells and tie nets alone. The flop is kept too: the tree is built
# by now, and only a new tree would stop on it. A step that clears dont_touch calls this again.
proc keep_spares {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match $::spare_prefix* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
    foreach net [$block getNets] {
        if {[string match $::spare_prefix* [$net getName]]} { $net setDoNotTouch 1 }
    }
}

# Centre of each group, in microns, from its placed cells
proc spare_centres {} {
    set centres {}
    foreach group $::spare_groups {
        set xs 0.0
        set ys 0.0
        set insts [lindex $group 1]
        foreach inst $insts {
            set box [$inst getBBox]
            set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
            set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        lappend centres [list [ord::dbu_to_microns [expr {round($xs / [llength $insts])}]] \
            [ord::dbu_to_microns [expr {round($ys / [llength $insts])}]]]
    }
    return $centres
}

# Farthest point of any row that holds standard cells from the nearest group centre, in microns,
# measured on a grid of 2 um along the rows
proc spare_row_distance {} {
    set block [ord::get_db_block]
    set step 2.0
    set segments {}
    foreach row [$block getRows] {
        dict lappend segments [[$row getBBox] yMin] [box_microns [$row getBBox]]
    }
    set logic {}
    foreach inst [$block getInsts] {
        if {[string match $::spare_prefix* [$inst getName]]} continue
        if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
        set box [$inst getBBox]
        if {![dict exists $segments [$box yMin]]} continue
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        foreach segment [dict get $segments [$box yMin]] {
            if {$x >= [lindex $segment 0] && $x <= [lindex $segment 2]} { dict set logic $segment 1 }
        }
    }
    set bins {}
    foreach segment [dict keys $logic] {
        lassign $segment x0 y0 x1 y1
        set row [expr {int(($y0 + $y1) / 2 / $step)}]
        for {set column [expr {int($x0 / $step)}]} {$column <= int($x1 / $step)} {incr column} {
            dict set bins [list $column $row] 1
        }
    }
    set centres [spare_centres]
    set worst 0.0
    set where {}
    foreach bin [dict keys $bins] {
        set x [expr {([lindex $bin 0] + 0.5) * $step}]
        set y [expr {([lindex $bin 1] + 0.5) * $step}]
        set nearest 1e9
        foreach centre $centres {
            set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
            if {$distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set where [list $x $y]
        }
    }
    return [list $worst {*}$where]
}

# Counts by cell, share of the placed cells, the farthest logic row, and any spare that the
# legalizer left on a keep-out
proc report_spares {} {
    set block [ord::get_db_block]
    set counts {}
    set cells {}
    foreach inst [$block getInsts] {
        if {![string match $::spare_prefix* [$inst getName]]} continue
        dict incr counts [[$inst getMaster] getName]
        lappend cells $inst
    }
    set placed [placed_cell_count]
    puts [format "spares: %d groups, %d cells, %.2f%% of %d placed cells" [llength $::spare_groups] \
        [llength $cells] [expr {100.0 * [llength $cells] / $placed}] $placed]
    foreach master [lsort [dict keys $counts]] {
        puts [format "spares: %-22s %5d" $master [dict get $counts $master]]
    }
    set keep_outs [spare_keep_outs]
    set covered 0
    foreach inst $cells {
        if {![box_clear [box_microns [$inst getBBox]] $keep_outs]} { incr covered }
    }
    lassign [spare_row_distance] distance x y
    puts [format "spares: farthest logic row %.1f um from a group, at %.1f %.1f um" $distance $x $y]
    puts "spares: $covered cells on a macro, halo or channel"
    if {$covered} { error "spares: $covered cells on a keep-out" }
}
