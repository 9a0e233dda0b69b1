# Read-back by the timer on one path from an input port (FROM) at one corner: the hand-off netlists
# and parasitics flat (SIDE=flat), or the level's Liberty view in a wrapper against them (SIDE=model)
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set design $::env(DESIGN)
set handoff $::env(HANDOFF_DIR)
set work $::env(WORK_DIR)
set side $::env(SIDE)
set corner $::env(CORNER)
set macros {fakeram_256x64 fakeram7_256x34 fakeram7_64x28}
set_thread_count $::env(THREADS)
file mkdir $work

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

if {$side eq "flat"} {
    foreach vt {LVT RVT SLVT} {
        read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty $libs/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
    }
    foreach macro $macros {
        read_liberty $libs/$macro.lib
    }
    foreach netlist $::env(NETLISTS) {
        read_verilog $netlist
    }
    link_design -hier $design
    read_spef $handoff/$design.spef
    set partitions [lmap cell [get_cells -quiet -filter "is_hierarchical == 1" *] { get_full_name $cell }]
    foreach partition $partitions {
        read_spef -path $partition $::env(PARTITION_SPEF)
    }

    # Every driver with a load carries parasitics; an adder's unused carry output has no wire
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set lacking 0
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} {
            puts "timing $design: unparsed annotation line: $line"
            incr lacking
            continue
        }
        if {[get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] ne ""} {
            if {[incr lacking] <= 10} { puts "timing $design: no parasitics on the loaded driver $name" }
        }
    }
    if {$lacking} {
        puts "timing $design: $lacking loaded drivers without parasitics"
        exit 1
    }
} else {
    # A wrapper with the level's ports, and the level as one cell of its own Liberty view
    read_lef $handoff/$design.lef
    read_liberty $handoff/${design}_$corner.lib
    set file [open $handoff/$design.v]
    set declarations {}
    set names {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+);} $line -> direction range name]} {
            lappend declarations " $direction $range$name;"
            lappend names $name
        } elseif {[llength $names] && [regexp {^\s*(wire|assign|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
            break
        }
    }
    close $file
    set wrapper $work/model_$corner.v
    set file [open $wrapper w]
    puts $file "module model_check ([join $names {, }]);"
    puts $file [join $declarations "\n"]
    puts $file " $design u_model ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design model_check
}

# The level's clocks, uncertainty and derates. The port takes no budget: its data leaves the
# clock's source edge, so that both sides time the same span.
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
foreach macro $macros {
    set cells [get_lib_cells -quiet */$macro]
    if {$cells ne ""} {
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late 1.10 -cell_delay $cells
    }
}
set from [get_ports $::env(FROM)]
set_input_delay 0 -clock clk $from

set results {}
foreach {check name} {max setup min hold} {
    set path [find_timing_paths -from $from -path_delay $check]
    if {$path eq ""} {
        puts "timing $design $side $corner: no $name path from $::env(FROM)"
        exit 1
    }
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    dict set results $name $slack
    puts [format "timing %s %s %s: %s %.1f ps from %s to %s" $design $side $corner $name $slack $::env(FROM) $endpoint]
    report_checks -from $from -path_delay $check -digits 1 -fields {slew cap} > $work/${side}_${corner}_$name.txt
}

if {$side eq "flat"} {
    set file [open $work/flat_$corner.txt w]
    puts $file $results
    close $file
    exit 0
}

# Liberty against flat
set file [open $work/flat_$corner.txt]
set flat [read $file]
close $file
set misses 0
foreach name {setup hold} {
    set gap [expr {[dict get $results $name] - [dict get $flat $name]}]
    set verdict [expr {abs($gap) <= $::env(MARGIN) ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr misses }
    puts [format "timing %s %s: %s from %s, Liberty %.1f ps, flat %.1f ps, apart %.1f ps (at most %s) %s" $design $corner \
        $name $::env(FROM) [dict get $results $name] [dict get $flat $name] $gap $::env(MARGIN) $verdict]
}
exit [expr {$misses ? 1 : 0}]
