# dolphin_psb ECO on the routed database: hold delay given back where a port into a partition has
# more than its hold check needs
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] report.tcl]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
load_stage 8_route
set_routing_layers -signal M2-M7 -clock M4-M7
if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
set_propagated_clock [all_clocks]
read_spef $build/8_route.spef

# The link inputs run from the die edge straight into the partitions. The launch takes the flat
# latency to the top's registers and the capture only the tree to the partition's clk pin, each
# derated over its whole length, so these are the top's only paths under +60 ps at SS. Hold repair
# left some with 40 to 50 ps to spare at FF: each path sheds its slowest hold cells until its setup
# reaches the aim, while its hold slack at FF stays above the floor. Sign-off reads these paths'
# setup up to 20 ps below the flow, as it takes a later arrival at the input delay's reference
# register, so the aim keeps 35 ps over the +60 ps that the top is to show at sign-off. The floor
# is the hold repair's margin, with the partition pins' uncertainty set, which covers what sign-off
# reads below the flow here and flat timing.
set setup_aim 95.0
set hold_floor $hold_margin

# Delay of each delay cell on a path, in ps, from its input pin to its output pin: the hold cells,
# and the port buffers that hold repair sized to delay cells
proc hold_cell_delays {path_end} {
    set delays {}
    set previous ""
    foreach point [$path_end points] {
        set pin [$point pin]
        set arrival [expr {[$point arrival] * 1e12}]
        if {[get_property $pin direction] eq "output" && $previous ne ""} {
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            set master [get_property $cell ref_name]
            if {([string match hold* $name] || [string match input* $name]) && [string match HB* $master]} {
                dict set delays $name [expr {$arrival - $previous}]
            }
        }
        set previous $arrival
    }
    return $delays
}

# Worst hold slack at FF into a pin, in ps
proc hold_slack {pin} {
    set worst 1e9
    foreach path_end [find_timing_paths -to $pin -path_delay min -corner ff] {
        set worst [expr {min($worst, [$path_end slack] * 1e12)}]
    }
    return $worst
}

proc func_mode {} {
    global root
    read_sdc $root/constraints/$::env(DESIGN).sdc
    set_input_delay 0 -clock clk [get_ports {rst_n mbist_start}]
    set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports scan_en]
    boundary_hold_margin
}

proc shift_mode {} {
    global root
    unset_case_analysis [get_ports scan_en]
    unset_path_exceptions -hold -from [get_ports {rst_n mbist_start}]
    unset_path_exceptions -hold -from [get_ports ring_rst_n]
    read_sdc $root/constraints/$::env(DESIGN)_shift.sdc
    set_propagated_clock [all_clocks]
    boundary_hold_margin
}

# The shift mode's input delays count from a reference register of their own, so a link input's
# hold there can read a few picoseconds under the functional mode's (5 ps on one layout). Each
# path's floor is raised by that gap, taken before any change, since both modes lose the same
# delay with each cell.
set_case_analysis 0 [get_ports scan_en]
boundary_hold_margin
set ends [lmap path_end [find_timing_paths -path_delay max -corner ss -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $setup_aim] { get_full_name [$path_end pin] }]
set func_hold [dict create]
foreach pin $ends { dict set func_hold $pin [hold_slack [get_pins $pin]] }
shift_mode
set mode_gap [dict create]
foreach pin $ends {
    dict set mode_gap $pin [expr {max(0.0, [dict get $func_hold $pin] - [hold_slack [get_pins $pin]])}]
}
func_mode
proc pin_floor {pin} {
    set name [get_full_name $pin]
    set gap [expr {[dict exists $::mode_gap $name] ? [dict get $::mode_gap $name] : 0.0}]
    return [expr {$::hold_floor + $gap}]
}
puts [format "shift mode gap: %.1f ps at most, over %d ends" \
    [tcl::mathfunc::max 0.0 {*}[dict values $mode_gap]] [dict size $mode_gap]]

set removed {}
set rows {}
foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 200 \
        -endpoint_path_count 1 -slack_max $setup_aim] {
    set pin [get_full_name [$path_end pin]]
    set setup [expr {[$path_end slack] * 1e12}]
    set slow [hold_cell_delays $path_end]
    if {[dict size $slow] == 0} {
        lappend rows [format "%-36s setup %6.1f ps, no hold cells" $pin $setup]
        continue
    }
    set fast [hold_cell_delays [lindex [find_timing_paths -to [get_pins $pin] -path_delay min -corner ff] 0]]
    set hold [hold_slack [get_pins $pin]]

    # Slowest at SS first; each cell costs its FF delay from the hold slack
    set gain 0.0
    set cost 0.0
    set taken {}
    foreach {name delay} [lsort -stride 2 -index 1 -real -decreasing $slow] {
        if {$setup + $gain >= $setup_aim} { break }
        if {![string match hold* $name] || ![dict exists $fast $name]} { continue }
        set ff [dict get $fast $name]
        if {$hold - $cost - $ff < [pin_floor [get_pins $pin]]} { continue }
        set gain [expr {$gain + $delay}]
        set cost [expr {$cost + $ff}]
        lappend taken $name
    }
    lappend rows [format "%-36s setup %6.1f ps, hold %5.1f ps: %d of %d delay cells out, setup +%.1f, hold -%.1f" \
        $pin $setup $hold [llength $taken] [dict size $slow] $gain $cost]
    lappend removed {*}$taken
}
puts [join $rows "\n"]

# The cells' neighbours are joined by one net, whose old wire goes
set markers $build/reports/9_eco_drc.rpt
file delete $markers
if {[llength $removed] > 0} {
    set joined {}
    foreach name $removed {
        set inst [[ord::get_db_block] findInst $name]
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} { lappend joined [[$term getNet] getName] }
        }
    }
    global_route -start_incremental
    remove_buffers {*}$removed
    foreach name [lsort -unique $joined] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $markers -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_time_limit 3600 -verbose 1
}
puts "hold cells removed: [llength $removed]"

# Second pass on the extracted wires, where a resize keeps its parasitics and so is timed exactly:
# the delay cells left on paths still under the aim step down a size at a time, HB4 to HB1 and
# then a plain buffer, each step kept only while hold stays above the floor
proc smaller {master} {
    if {[regexp {^HB([2-4])xp67_ASAP7_75t_(L|R)$} $master -> size vt]} {
        return HB[expr {$size - 1}]xp67_ASAP7_75t_$vt
    }
    if {[regexp {^HB1xp67_ASAP7_75t_(L|R)$} $master -> vt]} { return BUFx2_ASAP7_75t_$vt }
    return ""
}

proc setup_slack {pin} {
    return [expr {[[lindex [find_timing_paths -to $pin -path_delay max -corner ss] 0] slack] * 1e12}]
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_eco.spef
read_spef $build/9_eco.spef
global_route -start_incremental
set resized {}
set resized_pins {}
set rows {}
foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 200 \
        -endpoint_path_count 1 -slack_max $setup_aim] {
    set pin [$path_end pin]
    set before [setup_slack $pin]
    set steps 0
    foreach {name delay} [lsort -stride 2 -index 1 -real -decreasing [hold_cell_delays $path_end]] {
        set cell [get_cells $name]
        while {[setup_slack $pin] < $setup_aim} {
            set master [get_property $cell ref_name]
            set next [smaller $master]
            if {$next eq ""} { break }
            replace_cell $cell $next
            if {[hold_slack $pin] < [pin_floor $pin]} {
                replace_cell $cell $master
                break
            }
            lappend resized $name
            lappend resized_pins [get_full_name $pin]
            incr steps
        }
    }
    lappend rows [format "%-36s setup %6.1f ps, %d steps down, setup %6.1f ps, hold %5.1f ps" \
        [get_full_name $pin] $before $steps [setup_slack $pin] [hold_slack $pin]]
}
puts [join $rows "\n"]

# Third pass on the paths whose delay cells were resized: the hold cells still on them go where
# hold allows, each costing its delay at FF, so that the port keeps only its own buffer. Each is
# kept 3 ps over the floor, since its wire goes with it.
set rows {}
set shed {}
foreach pin [lsort -unique $resized_pins] {
    set path_end [lindex [find_timing_paths -to [get_pins $pin] -path_delay min -corner ff] 0]
    set hold [expr {[$path_end slack] * 1e12}]
    set cost 0.0
    set taken {}
    foreach {name delay} [lsort -stride 2 -index 1 -real [hold_cell_delays $path_end]] {
        if {![string match hold* $name] || $hold - $cost - $delay < [pin_floor [get_pins $pin]] + 3.0} continue
        set cost [expr {$cost + $delay}]
        lappend taken $name
    }
    lappend rows [format "%-36s hold %5.1f ps: %d hold cells out, hold -%.1f" $pin $hold [llength $taken] $cost]
    lappend shed {*}$taken
}
puts [join $rows "\n"]
if {[llength $shed] > 0} {
    set joined {}
    foreach name $shed {
        foreach term [[[ord::get_db_block] findInst $name] getITerms] {
            if {[$term isInputSignal]} { lappend joined [[$term getNet] getName] }
        }
    }
    remove_buffers {*}$shed
    foreach name [lsort -unique $joined] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
puts "hold cells removed behind resized cells: [llength $shed]"

# The resized cells keep their places where they fit; their nets are routed again
set resized [lsort -unique $resized]
if {[llength $resized] > 0} {
    detailed_placement
    foreach name $resized {
        if {$name in $shed} continue
        foreach term [[[ord::get_db_block] findInst $name] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$term getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
global_route -end_incremental
if {[llength $resized] + [llength $shed] > 0} {
    detailed_route -output_drc $markers -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_time_limit 3600 -verbose 1
}
puts "delay cells resized: [llength $resized]"
check_placement
save_stage 9_eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_eco.spef
read_spef $build/9_eco.spef
set count [expr {[file exists $markers] ? [count_matches $markers {violation type}] : 0}]
report_back_end 9_eco [list "router markers" $count "hold cells removed" [expr {[llength $removed] + [llength $shed]}] \
    "delay cells resized" [llength $resized]]
report_partition_clocks 9_eco

# Hold in both modes on the extracted wires, with scan_en free. The functional mode's hold
# exceptions on the resets go first, since reading the shift constraints would keep them.
unset_case_analysis [get_ports scan_en]
set func_hold [worst_slack -min -corner ff]
puts [format "hold after the ECO, func: %.1f ps" $func_hold]
unset_path_exceptions -hold -from [get_ports {rst_n mbist_start}]
unset_path_exceptions -hold -from [get_ports ring_rst_n]
read_sdc $root/constraints/dolphin_psb_shift.sdc
set_propagated_clock [all_clocks]
set shift_hold [worst_slack -min -corner ff]
puts [format "hold after the ECO, shift: %.1f ps" $shift_hold]
report_check_types -max_slew -max_capacitance -violators
if {min($func_hold, $shift_hold) < 0} { error "the ECO left a hold violation" }
