# Back-end figures of the top: the partition's report procedures, with the partitions' clock pins
# kept out of the register figures and reported on their own
source [file join [file dirname [info script]] .. psb_port report.tcl]

proc is_partition_pin {pin} {
    return [string match psb_port [get_property [get_cells -of_objects $pin] ref_name]]
}

# Spread of the clock arrival at the top's own registers, late at SS and early at FF
proc clock_figures {clock} {
    set late {}
    set early {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $cell] || $cell eq "psb_port"} continue
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    return [list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] 0.0]
}

# Clock arrival at each partition's clock pins, late at SS and early at FF; the partitions'
# registers follow by their own tree
proc report_partition_clocks {name} {
    global build
    set out [open $build/reports/$name.txt a]
    puts $out "\npartition clock pins"
    foreach port {0 1 2 3 4 5 6 7} {
        set line [format "u_port%d" $port]
        foreach clock {clk ring_clk} {
            set pin [get_pins u_port$port/$clock]
            append line [format "  %s %.1f ps (ss) %.1f ps (ff)" $clock \
                [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
        }
        puts $out $line
    }
    close $out
    puts [exec sed -n {/^partition clock pins/,$p} $build/reports/$name.txt]
}
