# Clock tree procedures of the top: the floorplan by query, hand-placed tree cells, and the
# balancing of each row's registers against its partitions, used after the tree and on the
# global routes
source [file join [file dirname [info script]] scan.tcl]
set block [ord::get_db_block]

proc dbu {um} { ord::microns_to_dbu $um }
proc um {dbu} { ord::dbu_to_microns [expr {round($dbu)}] }

# Floorplan
# Rows of partitions from north to south, each with its west and east partition
set rows {}
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_x0 [$die xMin]
set spine_x1 [$die xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "psb_port"} continue
    set box [$inst getBBox]
    set key [$box yMin]
    if {[$box xMax] < $die_middle} {
        dict set rows $key west $inst
        set spine_x0 [expr {max($spine_x0, [$box xMax])}]
    } else {
        dict set rows $key east $inst
        set spine_x1 [expr {min($spine_x1, [$box xMin])}]
    }
    dict set rows $key low [$box yMin]
    dict set rows $key high [$box yMax]
}
set rows [lmap key [lsort -integer -decreasing [dict keys $rows]] { dict get $rows $key }]
if {[llength $rows] != 4} { error "cts: [llength $rows] rows of partitions, 4 expected" }
set spine_x [expr {($spine_x0 + $spine_x1) / 2}]
set taps [lmap row $rows { expr {([dict get $row low] + [dict get $row high]) / 2} }]
lassign $taps tap0 tap1 tap2 tap3
set root_y [expr {($tap1 + $tap2) / 2}]
set north_y [expr {($tap0 + $tap1) / 2}]
set south_y [expr {($tap2 + $tap3) / 2}]
puts [format "cts: spine %.1f to %.1f um, taps at y = %s um" [um $spine_x0] [um $spine_x1] \
    [join [lmap tap $taps { format %.1f [um $tap] }] ", "]]

# Row of a sink: the tap nearest in y
proc row_of {y} {
    set best 0
    set distance inf
    set row 0
    foreach tap $::taps {
        if {abs($y - $tap) < $distance} {
            set distance [expr {abs($y - $tap)}]
            set best $row
        }
        incr row
    }
    return $best
}

proc centre {terms} {
    set x 0.0
    set y 0.0
    foreach term $terms {
        set x [expr {$x + [center [$term getInst] x]}]
        set y [expr {$y + [center [$term getInst] y]}]
    }
    return [list [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]]
}

# Partition register latency at SS and FF, midway between early and late, from its final report
set report [open [file dirname $::env(PORT_VIEWS)]/reports/final.txt]
regexp {register latency clk\s+([\d.]+) to ([\d.]+) ps \(ss\), ([\d.]+) to ([\d.]+) ps \(ff\)} [read $report] \
    -> ss_early ss_late ff_early ff_late
close $report
set partition_latency [list [expr {($ss_early + $ss_late) / 2}] [expr {($ff_early + $ff_late) / 2}]]

set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Mean arrival at SS (late) and FF (early)
proc mean_arrival {pins} {
    set late 0.0
    set early 0.0
    foreach pin $pins {
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
    }
    set count [expr {max(1, [llength $pins])}]
    return [list [expr {$late / $count}] [expr {$early / $count}]]
}

# Register clock pins behind a clock pin of the tree, through buffers and gates
proc registers_behind {term} {
    set found {}
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set nets [list [[$inst findITerm GCLK] getNet]]
    } elseif {[string match BUF* $master]} {
        set nets [list [[$inst findITerm Y] getNet]]
    } else {
        return [list [get_pins [$inst getName]/CLK]]
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[[$load getMTerm] getName] eq "CLK"} {
                lappend found [get_pins [$inst getName]/CLK]
            }
        }
    }
    return $found
}

# Adds count buffers in front of an input pin, beside its cell, kept by dont_touch
proc pad {term count name} {
    set inst [$term getInst]
    lassign [$inst getLocation] x y
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    for {set i 0} {$i < $count} {incr i} {
        set net [$term getNet]
        set net_kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        set buffer [odb::dbInst_create $::block $::clock_buffer ${name}_$i]
        $buffer setLocation $x [expr {$y + ($i + 1) * [dbu 0.27]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set inner [odb::dbNet_create $::block ${name}_${i}_net]
        $inner setSigType CLOCK
        $term disconnect
        [$buffer findITerm Y] connect $inner
        $term connect $inner
        $net setDoNotTouch $net_kept
        $buffer setDoNotTouch 1
    }
    $inst setDoNotTouch $kept
}

# Padding in front of an input pin: the chain of pad buffers that drives it, nearest first
proc pads_before {term} {
    set found {}
    set net [$term getNet]
    while {1} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![regexp {^clk_(cts|grt)_(pad|delay|late)} [$driver getName]]} break
        lappend found $driver
        set net [[$driver findITerm A] getNet]
    }
    return $found
}

# Takes up to count pad buffers out from in front of an input pin
proc unpad {term count} {
    set removed 0
    foreach buffer [lrange [pads_before $term] 0 [expr {$count - 1}]] {
        set in [[$buffer findITerm A] getNet]
        set out [[$buffer findITerm Y] getNet]
        $buffer setDoNotTouch 0
        $in setDoNotTouch 0
        foreach load [$out getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $load disconnect
            $load connect $in
            $inst setDoNotTouch $kept
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
        incr removed
    }
    return $removed
}

# Branches of a row: each clock gate's clock pin and the free registers' root, with their mean
# arrivals
proc row_branches {row} {
    set branches {}
    foreach inst [$::block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[row_of [center $inst y]] != $row || [clock_source [$inst findITerm CLK]] ne "clk"} continue
        set term [$inst findITerm CLK]
        lappend branches [list $term [mean_arrival [registers_behind $term]]]
    }
    set free [$::block findInst clk_free$row]
    if {$free ne "NULL"} {
        lappend branches [list [$free findITerm A] [mean_arrival [registers_behind [$free findITerm A]]]]
    }
    return $branches
}

# Last cell of a row's delay chain: the driver of its branch roots
proc chain_end {row} {
    foreach kind {gates free} {
        set inst [$::block findInst clk_$kind$row]
        if {$inst eq "NULL"} continue
        foreach term [[[$inst findITerm A] getNet] getITerms] {
            if {[$term isOutputSignal]} { return [$term getInst] }
        }
    }
    error "cts: row $row has no delay chain"
}

proc partition_registers {row} {
    set pins {}
    foreach side {west east} {
        lappend pins [get_pins [[dict get [lindex $::rows $row] $side] getName]/clk]
    }
    lassign [mean_arrival $pins] late early
    lassign $::partition_latency ss ff
    return [list [expr {$late + $ss}] [expr {$early + $ff}]]
}

# Stages of padding that bring a branch from arrival to target, as the mean of the two corners
proc stages_to {target arrival} {
    lassign $target ss ff
    lassign $arrival late early
    return [expr {(($ss - $late) / $::stage_delay_ss + ($ff - $early) / $::stage_delay_ff) / 2}]
}

# First the branches of each row, then the rows against one another: every row's registers and
# partitions are brought to the latest of them all. prepare runs ahead of each round's edits, and
# refresh legalizes the new cells and times them again. The first round takes a stage at 30 ps at SS and 16 ps at FF, more
# than it adds, and later rounds take what the stages added.
# The partitions' registers are clocked this much ahead of the top's own (SS, FF)
set partition_lead {0.0 0.0}
set stage_delay_ss 30.0
set stage_delay_ff 16.0
proc balance_clocks {tag prepare refresh} {
    set step branches
    set trials {}
    for {set round 1} {$round <= 8} {incr round} {
        uplevel #0 $prepare
        set changed 0
        set times {}
        set stages_ss {}
        set stages_ff {}
        foreach row {0 1 2 3} {
            set branches [row_branches $row]
            set latest {0 0}
            foreach branch $branches {
                lassign [lindex $branch 1] late early
                set latest [list [expr {max([lindex $latest 0], $late)}] [expr {max([lindex $latest 1], $early)}]]
            }
            set partitions [partition_registers $row]
            lappend times [list $latest $partitions]
            set spread [tcl::mathfunc::max {*}[lmap branch $branches { expr {[lindex $latest 0] - [lindex $branch 1 0]} }]]
            puts [format "cts: %s round %d row %d partitions' registers %.1f/%.1f ps, own %d branches up to %.1f/%.1f ps (SS/FF), %.1f ps apart at SS" \
                $tag $round $row {*}$partitions [llength $branches] {*}$latest $spread]
            if {$step ne "branches"} continue
            set index 0
            foreach branch $branches {
                lassign $branch term arrival
                if {[dict exists $trials $term]} {
                    lassign [dict get $trials $term] before count
                    lappend stages_ss [expr {([lindex $arrival 0] - [lindex $before 0]) / $count}]
                    lappend stages_ff [expr {([lindex $arrival 1] - [lindex $before 1]) / $count}]
                }
                set count [expr {int([stages_to $latest $arrival] + 0.3)}]
                if {$count > 0} {
                    pad $term $count clk_${tag}_pad${row}_${index}_r$round
                    dict set trials $term [list $arrival $count]
                    incr changed
                }
                incr index
            }
        }
        if {[llength $stages_ss]} {
            set ::stage_delay_ss [expr {max(10.0, [tcl::mathfunc::max {*}$stages_ss])}]
            set ::stage_delay_ff [expr {max(5.0, [tcl::mathfunc::max {*}$stages_ff])}]
            set trials {}
            puts [format "cts: a stage adds %.1f ps at SS and %.1f ps at FF" $::stage_delay_ss $::stage_delay_ff]
        }
        if {$step eq "rows"} {
            # The target is the latest partition, or a row's own registers where they cannot come
            # earlier: a row's delay chain may give back the stages that were added to it
            set target {0 0}
            foreach row {0 1 2 3} pair $times {
                lassign $pair own partitions
                set spare [llength [pads_before [[chain_end $row] findITerm A]]]
                set own [list [expr {[lindex $own 0] - $spare * $::stage_delay_ss}] \
                    [expr {[lindex $own 1] - $spare * $::stage_delay_ff}]]
                set partitions [list [expr {[lindex $partitions 0] + [lindex $::partition_lead 0]}] \
                    [expr {[lindex $partitions 1] + [lindex $::partition_lead 1]}]]
                foreach item [list $own $partitions] {
                    set target [list [expr {max([lindex $target 0], [lindex $item 0])}] \
                        [expr {max([lindex $target 1], [lindex $item 1])}]]
                }
            }
            foreach row {0 1 2 3} pair $times {
                lassign $pair own partitions
                set count [expr {int([stages_to $target $own] + 0.3)}]
                if {$count > 0} {
                    pad [[chain_end $row] findITerm A] $count clk_${tag}_delay${row}_r$round
                    incr changed
                } else {
                    set count [expr {int(-[stages_to $target $own] + 0.3)}]
                    if {$count > 0 && [unpad [[chain_end $row] findITerm A] $count]} { incr changed }
                }
                set lead_target [list [expr {[lindex $target 0] - [lindex $::partition_lead 0]}] \
                    [expr {[lindex $target 1] - [lindex $::partition_lead 1]}]]
                set count [expr {int([stages_to $lead_target $partitions] + 0.3)}]
                if {$count > 0} {
                    foreach side {west east} {
                        set inst [$::block findInst clk_[[dict get [lindex $::rows $row] $side] getName]]
                        pad [$inst findITerm A] $count clk_${tag}_late${row}_${side}_r$round
                    }
                    incr changed
                }
            }
        }
        uplevel #0 $refresh
        if {$step eq "rows" && !$changed} break
        if {!$changed || $round == 3} { set step rows }
    }
}
