# Clock and routing figures of the stages from the clock tree on, added to reports/NAME.txt

# Every pin that the clock ports reach through buffers, inverters and clock gates
proc clock_network_pins {} {
    set block [ord::get_db_block]
    set pins {}
    foreach port {clk ring_clk} {
        set nets [list [[$block findBTerm $port] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} continue
                set inst [$term getInst]
                lappend pins "[$inst getName]/[[$term getMTerm] getName]"
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|CKINV|ICG)} $master] && [[$term getMTerm] getName] in {A CLK}} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                    }
                }
            }
        }
    }
    return $pins
}

# Buffers behind an input port, the pins they reach and the largest fanout of one net
proc buffer_tree {port} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set buffers 0
    set sinks 0
    set largest 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            incr loads
            set inst [$term getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                incr buffers
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            } else {
                incr sinks
            }
        }
        set largest [expr {max($largest, $loads)}]
    }
    return [list $buffers $sinks $largest]
}

# Spread of the clock arrival at the registers of one clock, late at SS and early at FF, and the
# latest SRAM clock pin at SS; clock gates are left out
proc clock_figures {clock} {
    set late {}
    set early {}
    set macro 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $cell]} continue
        if {[string match fakeram* $cell]} {
            set macro [expr {max($macro, [get_property $pin arrival_max_rise])}]
            continue
        }
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    set late_min [tcl::mathfunc::min {*}$late]
    set late_max [tcl::mathfunc::max {*}$late]
    set early_min [tcl::mathfunc::min {*}$early]
    set early_max [tcl::mathfunc::max {*}$early]
    return [list $late_min $late_max $early_min $early_max $macro]
}

# Lines of a router report that match; a report that was not written has none
proc count_matches {path pattern} {
    if {![file exists $path]} { return 0 }
    set file [open $path]
    set count [regexp -all -line -- $pattern [read $file]]
    close $file
    return $count
}

# Gcells of the global router's congestion report at their capacity, and those over it
proc congestion_counts {path} {
    set full 0
    set over 0
    if {[file exists $path]} {
        set file [open $path]
        foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $file]] {
            incr full
            if {$usage > $capacity} { incr over }
        }
        close $file
    }
    return [list $full $over]
}

# extra: list of label and value pairs from the stage itself (overflow, router markers)
proc report_back_end {name {extra {}}} {
    global build
    report_stage $name
    set report $build/reports/$name.txt
    set out [open $report a]

    puts $out "\nstage figures"
    set logic 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} { incr logic }
    }
    puts $out [format "%-28s %d" "cells without fill and taps" $logic]
    lassign [buffer_tree scan_en] buffers sinks largest
    puts $out [format "%-28s %d buffers to %d pins, fanout at most %d" "scan_en tree" $buffers $sinks $largest]
    foreach {label value} $extra {
        puts $out [format "%-28s %s" $label $value]
    }
    set worst {tree 0.0 sink 0.0}
    set where {tree "" sink ""}
    foreach name_of_pin [clock_network_pins] {
        if {[catch {sta::find_pin $name_of_pin} pin] || $pin eq "NULL"} continue
        set slew [get_property $pin slew_max]
        set kind [expr {[regexp {/(CLK|clk)$} $name_of_pin] ? "sink" : "tree"}]
        if {$slew > [dict get $worst $kind]} {
            dict set worst $kind $slew
            dict set where $kind $name_of_pin
        }
    }
    puts $out [format "%-28s %.1f ps at %s" "clock slew at clock pins, ss" [dict get $worst sink] [dict get $where sink]]
    puts $out [format "%-28s %.1f ps at %s" "clock slew in the tree, ss" [dict get $worst tree] [dict get $where tree]]
    foreach clock {clk ring_clk} {
        lassign [clock_figures $clock] late_min late_max early_min early_max macro
        puts $out [format "%-28s %.1f to %.1f ps (ss), %.1f to %.1f ps (ff)" "register latency $clock" \
            $late_min $late_max $early_min $early_max]
        puts $out [format "%-28s %.1f ps (ss), %.1f ps (ff)" "register skew $clock" \
            [expr {$late_max - $late_min}] [expr {$early_max - $early_min}]]
        if {$macro > 0} {
            puts $out [format "%-28s %.1f ps (ss)" "latest SRAM clock $clock" $macro]
        }
    }
    close $out

    report_clock_latency -corner ss -digits 1 >> $report
    report_clock_latency -corner ff -digits 1 >> $report
    report_clock_skew -corner ss -digits 1 >> $report
    report_clock_skew -corner ff -digits 1 >> $report
    puts [exec sed -n {/^stage figures/,/^register skew ring_clk/p} $report]
}
