# A level linked flat from its final netlists in one mode (MODE), with each partition copy's
# parasitics read into it, and the constraints read as sign-off reads them
source [file join [file dirname [info script]] .. flow common.tcl]
set design $::env(DESIGN)
set mode $::env(MODE)
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
# Linked by hierarchy, so that each partition copy's parasitics can be read under its instance
link_design -hier $design
set partitions [lmap cell [get_cells -quiet -filter "is_hierarchical == 1" *] { get_full_name $cell }]
foreach {corner tag} {ss SS ff FF} {
    read_spef -corner $corner $::env(SPEF_$tag)
    foreach partition $partitions {
        read_spef -corner $corner -path $partition $::env(PARTITION_SPEF_$tag)
    }
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
# The level's port budgets count from the mean clock arrival at its own registers, as in its
# sign-off, where each partition is a macro. Linked flat, the partitions' registers would move that
# reference by tens of picoseconds, so the constraints are read with a reference of the level's own.
proc level_arrival {clock} {
    foreach other [all_clocks] { set_propagated_clock $other }
    set head "($clock ^) r "
    set found {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[llength [split $name /]] > 2} continue
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        foreach corner {ss ff} {
            with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
            set at [string first $head $text]
            if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
                dict set found $corner $name [expr {($early + $late) / 2}]
            }
        }
    }
    if {![dict size $found]} { error "level_arrival: no register of the level on $clock" }
    set gaps {}
    dict for {corner pins} $found {
        set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
        dict for {name time} $pins { dict lappend gaps $name [expr {abs($time - $mean)}] }
    }
    set ranked [lmap {name gap} $gaps { list [tcl::mathfunc::max {*}$gap] $name }]
    set reference [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    puts "flat $::env(MODE): $clock ports count from $reference"
    list -clock $clock -reference_pin [get_pins $reference]
}
set sdc $root/constraints/[expr {$mode eq "func" ? "$design.sdc" : "${design}_shift.sdc"}]
set file [open $sdc]
set text [read $file]
close $file
if {[regsub -all {\[at_mean_arrival } $text {[level_arrival } text] == 0} {
    error "flat: $sdc gives no port budget from the mean clock arrival"
}
file mkdir $::env(CHECK_DIR)
set level_sdc $::env(CHECK_DIR)/[file tail $sdc]
set file [open $level_sdc w]
puts $file $text
close $file
read_sdc $level_sdc
set_propagated_clock [all_clocks]
