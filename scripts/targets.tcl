# The specification's targets that sign-off doesn't measure, for one level (DESIGN). STEP=layout reads
# the level's final database; STEP=clocks times the flat netlist in one mode (MODE). Prints a row a
# figure and exits 1 on a miss.
set design $::env(DESIGN)
set misses 0

# A row without a verdict is only reported. The table goes to CHECK_DIR/targets_MODE.txt too.
set step $::env(STEP)
file mkdir $::env(CHECK_DIR)
set table [open $::env(CHECK_DIR)/targets_[expr {$step eq "layout" ? "layout" : $::env(MODE)}].txt w]
proc row {name figure target {ok ""}} {
    global misses table
    if {$ok eq "0"} { incr misses }
    set verdict [expr {$ok eq "" ? "-" : ($ok ? "pass" : "FAIL")}]
    set line [format "%-30s %-44s %-32s %s" $name $figure $target $verdict]
    puts $line
    puts $table $line
}
proc finish {what} {
    global misses table design
    set line "targets $design $what: [expr {$misses ? "FAIL" : "pass"}]"
    puts $line
    puts $table $line
    close $table
    exit [expr {$misses ? 1 : 0}]
}
proc um {dbu} { ord::dbu_to_microns $dbu }

if {$step eq "layout"} {
    source [file join [file dirname [info script]] .. flow common.tcl]
    read_db $build/final.odb
    set block [ord::get_db_block]

    # Partition utilization: cells, taps and SRAMs over the core, fill and decap left out
    if {$design eq "psb_port"} {
        set used 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] eq "CORE_SPACER"} continue
            set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
        set core [$block getCoreArea]
        set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
        row "partition utilization" [format "%.1f%%" $utilization] "52% planned"
    }

    # Top channels: between the partitions of a column, to the north and south die edges, and to
    # the outer die edge; the gap between the columns is the spine
    if {$design eq "dolphin_psb"} {
        set die [$block getDieArea]
        set middle [expr {([$die xMin] + [$die xMax]) / 2}]
        set columns {left {} right {}}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "psb_port"} continue
            set box [$inst getBBox]
            set side [expr {[$box xMax] < $middle ? "left" : "right"}]
            dict lappend columns $side [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$inst getName]]
        }
        set widest 0.0
        set where ""
        set count 0
        dict for {side boxes} $columns {
            set top [$die yMin]
            set gaps {}
            foreach box [lsort -integer -index 0 $boxes] {
                lassign $box low high left right name
                lappend gaps [list [um [expr {$low - $top}]] "below $name"]
                lappend gaps [list [um [expr {$side eq "left" ? $left - [$die xMin] : [$die xMax] - $right}]] "outside $name"]
                set top $high
            }
            lappend gaps [list [um [expr {[$die yMax] - $top}]] "above the $side column"]
            foreach gap $gaps {
                incr count
                if {[lindex $gap 0] > $widest} { lassign $gap widest where }
            }
        }
        set partitions [expr {[llength [dict get $columns left]] + [llength [dict get $columns right]]}]
        row "top channels ($count)" [format "%.2f um (%s)" $widest $where] "at most 10 um" \
            [expr {$partitions == 8 && $widest <= 10.0}]
    }
    finish layout
}

# Flat netlist with each partition copy's parasitics, as in the flat timing
source [file join [file dirname [info script]] flat_design.tcl]

# Cells, SLVT share and SRAMs over the whole hierarchy; the netlists hold no tap, fill or decap
if {$mode eq "func"} {
    set counts {L 0 R 0 SL 0}
    set srams 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
            dict incr counts $vt
        } elseif {[string match fakeram* $master]} {
            incr srams
        }
    }
    set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
    set slvt [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]
    set planned [expr {$design eq "psb_port" ? "25,000 and 10" : "218,000 and 80"}]
    row "cells and SRAMs" "$cells and $srams" "$planned planned"
    row "SLVT share" [format "%.1f%% (%d)" $slvt [dict get $counts SL]] "at most 32% of cells" [expr {$slvt <= 32.0}]
}

# Insertion delay and skew of each clock at each corner
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner {ss ff} {
        with_output_to_variable text { report_clock_latency -clock $name -corner $corner }
        regexp {\n\s*([-\d.]+)\s+([-\d.]+) latency\n\s+([-\d.]+) skew} $text -> early late spread
        with_output_to_variable text { report_clock_skew -clock $name -corner $corner -setup }
        regexp {([-\d.]+) setup skew} $text -> setup_skew
        row "$name insertion $corner $mode" [format "%.1f to %.1f ps" $early $late] ""
        row "$name skew with clock gates $corner $mode" [format "%.1f ps (setup %.1f)" $spread $setup_skew] ""
    }
}

# Spread over the registers' and SRAMs' clock pins alone, the clock gates left out: the late
# arrival at SS and the early one at FF, as the layout's reports give them
foreach clock [all_clocks] {
    set late {}
    set early {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    if {![llength $late]} { error "targets: no register clock pin on [get_name $clock]" }
    row "[get_name $clock] register and SRAM spread $mode" [format "%.1f ps SS, %.1f ps FF (%d pins)" \
        [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
        [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}] [llength $late]] ""
}

# Slew at every pin of the clock tree: buffers, gates, muxes and register clock pins. It is judged
# only where the constraints limit the clock path's slew.
set file [open $sdc]
set limit ""
regexp -line {^\s*set_max_transition\s+([\d.]+)\s.*-clock_path} [read $file] -> limit
close $file
set clock_pins {}
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
foreach pin [get_pins -of_objects $leaves] {
    if {[sta::is_clock $pin]} { lappend clock_pins $pin }
}
foreach corner {ss ff} {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $clock_pins {
        with_output_to_variable text { report_slews -corner $corner $pin }
        set slew 0.0
        foreach {match late} [regexp -all -inline {[\^v] [\d.]+:([\d.]+)} $text] {
            set slew [expr {max($slew, $late)}]
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$limit ne "" && $slew > $limit} { incr over }
    }
    set figure [format "%.1f ps, %d pins, worst %s" $worst [llength $clock_pins] $worst_pin]
    if {$limit eq ""} {
        row "clock tree slew $corner $mode" $figure "none set (no -clock_path limit)"
    } else {
        row "clock tree slew $corner $mode" $figure "at most $limit ps ($over over)" [expr {$over == 0}]
    }
}
finish $mode
