# Procedures of the designed clk tree: grouping by location, the tree's cells and the balance of
# its branches
source [file join [file dirname [info script]] scan.tcl]

proc dbu {um} { ord::microns_to_dbu $um }

# Grouping
# Points are {item x y}. They are halved at the median along the longer side until a group holds
# at most limit points within span, so that groups are compact and of about equal size.
proc bisect {points limit {span inf}} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= 1 || ([llength $points] <= $limit && max($width, $height) <= $span)} {
        return [list $points]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [bisect [lrange $sorted $half end] $limit $span]]
}

proc middle {points} {
    set count [llength $points]
    return [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double($count)}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / double($count)}]]
}

proc term_point {term} {
    set inst [$term getInst]
    return [list $term [center $inst x] [center $inst y]]
}

# Tree cells
# A buffer of master at a point, driving the given input pins on a clock net of its own
proc driver {name master x y terms} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach term $terms {
        $term disconnect
        $term connect $net
    }
    lappend ::tree_cells $inst
    lappend ::clock_nets $net
    return $inst
}

# One buffer of master for each group of input pins, at the group's middle; returns the buffers'
# inputs
proc drivers {name master terms limit span} {
    set inputs {}
    set index 0
    foreach group [bisect [lmap term $terms { term_point $term }] $limit $span] {
        set cell [driver $name$index $master {*}[middle $group] [lmap point $group { lindex $point 0 }]]
        lappend inputs [$cell findITerm A]
        incr index
    }
    return $inputs
}

proc output_nets {inputs} {
    return [lmap term $inputs { [[$term getInst] findITerm Y] getNet }]
}

# Leaves of at most twenty registers within 25 um, each behind a BUFx12
proc leaves {name terms} {
    set inputs [drivers ${name}_leaf [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $terms 20 [dbu 25]]
    incr ::leaf_count [llength $inputs]
    return $inputs
}

# Balance
# Register and SRAM clock pins behind a pin of the tree, through buffers and gates
proc registers_behind {term} {
    set inst [$term getInst]
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set nets [list [[$inst findITerm $output] getNet]]
    set found {}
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
            } elseif {[[$load getMTerm] getName] in {CLK clk}} {
                lappend found [get_pins [$inst getName]/[[$load getMTerm] getName]]
            }
        }
    }
    return $found
}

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

# Adds count buffers in front of an input pin, beside its cell, kept by dont_touch. Each drives
# one pin, so a BUFx4 serves, and its smaller step balances more finely than a BUFx12.
proc pad {term count name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set inst [$term getInst]
    lassign [$inst getLocation] x y
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    for {set i 0} {$i < $count} {incr i} {
        set net [$term getNet]
        set net_kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        set buffer [odb::dbInst_create $block $master ${name}_$i]
        $buffer setLocation $x [expr {$y + ($i + 1) * [dbu 0.27]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set inner [odb::dbNet_create $block ${name}_${i}_net]
        $inner setSigType CLOCK
        $term disconnect
        [$buffer findITerm Y] connect $inner
        $term connect $inner
        $net setDoNotTouch $net_kept
        $buffer setDoNotTouch 1
    }
    $inst setDoNotTouch $kept
}

# The pad buffers in front of an input pin, nearest first
proc pads_before {term} {
    set found {}
    set net [$term getNet]
    while {1} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![regexp {^clk_(cts|grt)_pad} [$driver getName]]} break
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
        set in_kept [$in isDoNotTouch]
        $in setDoNotTouch 0
        $buffer setDoNotTouch 0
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
        $in setDoNotTouch $in_kept
        incr removed
    }
    return $removed
}

# Parts that a clock gate drives, through its padding and its split level
proc parts_of {gate} {
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            if {[regexp {_part\d+$} [$inst getName]]} {
                lappend found $inst
            } elseif {[regexp {^clk_(cts|grt)_pad|_split\d+$} [$inst getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Branches: the clock pin of each gate on clk that drives no parts, the input of each part, of
# each free leaf and of each SRAM driver. Each comes with the mean arrival of the pins behind it
# and whether it feeds an SRAM.
proc branches {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        set sram 0
        if {[string match ICG* $master]} {
            set term [$inst findITerm CLK]
            if {[clock_source $term] ne "clk" || [llength [parts_of $inst]]} continue
        } elseif {[regexp {^clk_(free_leaf|.*_part)\d+$} [$inst getName]]} {
            set term [$inst findITerm A]
        } elseif {[string match *_clkbuf [$inst getName]] && [string match BUF* $master]} {
            set term [$inst findITerm A]
            set sram 1
        } else {
            continue
        }
        lappend found [list $term [mean_arrival [registers_behind $term]] $sram]
    }
    return $found
}

proc median {values} {
    return [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
}

# Pad stages that bring a branch from its arrival to the target, as the mean of the two corners
proc stages_to {target arrival} {
    lassign $target ss ff
    lassign $arrival late early
    return [expr {(($ss - $late) / $::stage_delay_ss + ($ff - $early) / $::stage_delay_ff) / 2}]
}

# Every branch is brought to the latest register branch, in up to four rounds. The target is that
# branch's arrival less the padding in front of it, so that a round can also take padding out where
# the routes made a branch later. The first round counts 16 ps at SS and 9 ps at FF a stage, later
# rounds the median of what the last round's stages added. The prepare script runs ahead of each
# round's edits, and refresh legalizes the new cells and times them again.
set stage_delay_ss 16.0
set stage_delay_ff 9.0
proc balance_clocks {tag prepare refresh} {
    set trials {}
    for {set round 1} {$round <= 4} {incr round} {
        uplevel #0 $prepare
        set all [branches]
        set target {0 0}
        set latest {0 0}
        set earliest {inf inf}
        foreach branch $all {
            lassign $branch term arrival sram
            if {$sram} continue
            set spare [llength [pads_before $term]]
            set bare [list [expr {[lindex $arrival 0] - $spare * $::stage_delay_ss}] \
                [expr {[lindex $arrival 1] - $spare * $::stage_delay_ff}]]
            foreach item {target latest} value [list $bare $arrival] {
                set $item [list [expr {max([lindex [set $item] 0], [lindex $value 0])}] \
                    [expr {max([lindex [set $item] 1], [lindex $value 1])}]]
            }
            set earliest [list [expr {min([lindex $earliest 0], [lindex $arrival 0])}] \
                [expr {min([lindex $earliest 1], [lindex $arrival 1])}]]
        }
        puts [format "cts: %s round %d, %d branches from %.1f/%.1f to %.1f/%.1f ps (SS/FF), target %.1f/%.1f ps" \
            $tag $round [llength $all] {*}$earliest {*}$latest {*}$target]

        set stages_ss {}
        set stages_ff {}
        set changed 0
        set index 0
        foreach branch $all {
            lassign $branch term arrival
            if {[dict exists $trials $term]} {
                lassign [dict get $trials $term] before count
                lappend stages_ss [expr {([lindex $arrival 0] - [lindex $before 0]) / $count}]
                lappend stages_ff [expr {([lindex $arrival 1] - [lindex $before 1]) / $count}]
            }
            set stages [stages_to $target $arrival]
            set count [expr {int($stages + 0.3)}]
            if {$count > 0} {
                pad $term $count clk_${tag}_pad${index}_r$round
                dict set trials $term [list $arrival $count]
                incr changed
            } elseif {int(-$stages + 0.3) > 0 && [unpad $term [expr {int(-$stages + 0.3)}]]} {
                incr changed
            }
            incr index
        }
        if {[llength $stages_ss]} {
            set ::stage_delay_ss [expr {max(10.0, [median $stages_ss])}]
            set ::stage_delay_ff [expr {max(5.0, [median $stages_ff])}]
            set trials {}
            puts [format "cts: a stage adds %.1f ps at SS and %.1f ps at FF" $::stage_delay_ss $::stage_delay_ff]
        }
        uplevel #0 $refresh
        if {!$changed} break
    }
}

# The same balance on the global routes, which the routing stage calls after its first global route
proc balance_on_global_routes {} {
    estimate_parasitics -global_routing
    balance_clocks grt {global_route -start_incremental} {
        global_connect
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
}
