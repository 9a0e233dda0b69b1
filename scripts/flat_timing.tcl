# Flat timing of a level in one mode (MODE): setup at SS, hold at SS and FF, exit 1 on negative slack
source [file join [file dirname [info script]] flat_design.tcl]
set out $::env(CHECK_DIR)
file mkdir $out

# The SRAMs have a typical view only, so they take twice the derate. The partition's constraints
# say so, and the top's don't reach inside the partitions.
foreach macro $macros {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# The partition's own clock-domain crossings, under each copy, with the exceptions and reasons of
# the partition's constraints in the mode (synchronizer first stages, request fields held while req
# is high, read data held while ack is high and through a core reset, configuration static while
# the port is enabled), bounded to a clk period in the functional mode and to a shift period in
# shift, as there. The top's constraints don't reach inside the partitions.
set crossing_bound [expr {$mode eq "func" ? 1250 : 10000}]
foreach partition $partitions {
    set core_sync [get_cells $partition/u_ring_node.u_req_sync.meta*]
    set ring_sync [get_cells [list $partition/u_ring_node.u_ack_sync.meta* $partition/u_ring_node.u_reset_sync.meta* \
        $partition/u_ring_node.u_enabled_sync.meta*]]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $core_sync
    set_false_path -hold -from [get_clocks ring_clk] -to $core_sync
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $ring_sync
    set_false_path -hold -from [get_clocks clk] -to $ring_sync
    set request [get_cells [list $partition/u_ring_node.held_write* $partition/u_ring_node.held_addr* \
        $partition/u_ring_node.held_wdata*]]
    set_max_delay $crossing_bound -ignore_clock_latency -from $request -to [get_clocks clk]
    set_false_path -hold -from $request -to [get_clocks clk]
    set response [get_cells [list $partition/u_ring_node.hold_rdata* $partition/u_ring_node.hold_error*]]
    set_max_delay $crossing_bound -ignore_clock_latency -from $response -to [get_clocks ring_clk]
    set_false_path -hold -from $response -to [get_clocks ring_clk]
    set configuration [get_cells [list $partition/u_ring_node.pool_rsv* $partition/u_ring_node.pool_shared* \
        $partition/u_ring_node.track_rsv_* $partition/u_ring_node.hostmap*]]
    set_max_delay $crossing_bound -ignore_clock_latency -from $configuration -to [get_clocks clk]
    set_false_path -hold -from $configuration -to [get_clocks clk]
}

# Every driver with a load must carry parasitics, or a partition copy was missed. A driver with no
# load (an adder's unused carry output) has no wire, so nothing is extracted for it.
set misses 0
report_parasitic_annotation -report_unannotated > $out/annotation_$mode.txt
set annotation [read [set file [open $out/annotation_$mode.txt]]]
close $file
set unloaded 0
set lacking 0
set kind ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
        set kind [expr {$partly eq "" ? "unannotated" : "partly annotated"}]
        continue
    }
    set name [string trim $line]
    if {$name eq ""} { continue }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq "" || $kind eq ""} {
        puts "flat $mode: unparsed annotation line: $line"
        incr misses
        continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    if {$loads eq "" && $kind eq "unannotated"} {
        incr unloaded
        continue
    }
    if {[incr lacking] <= 20} { puts "flat $mode: $kind driver $name" }
}
if {$lacking} {
    puts "flat $mode: $lacking drivers with a load lack parasitics"
    incr misses
}
puts "flat $mode: $unloaded unannotated drivers without a load"
foreach {check corner} {max ss min ss min ff} {
    set slack [worst_slack -$check -corner $corner]
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    set verdict [expr {$slack >= 0 ? "pass" : "FAIL"}]
    if {$slack < 0} { incr misses }
    puts [format "flat %-5s %-5s %s  WNS %8.1f ps  TNS %10.1f ps  %s" $mode $name $corner $slack \
        [total_negative_slack -$check -corner $corner] $verdict]
    report_checks -path_delay $check -corner $corner -group_path_count 5 -digits 1 \
        > $out/${mode}_${name}_$corner.txt
}
puts "flat timing $design $mode: [expr {$misses ? "FAIL" : "pass"}] ([llength $partitions] partition copies)"
exit [expr {$misses ? 1 : 0}]
