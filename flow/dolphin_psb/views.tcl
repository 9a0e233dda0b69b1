# psb_port timing views, one a corner, from the partition's own flow
read_liberty -corner ss $::env(PORT_VIEWS)/psb_port_SS.lib
read_liberty -corner ff $::env(PORT_VIEWS)/psb_port_FF.lib

# Hold through the partition pins
# The views time a partition alone, and hold inside it reads 4 to 6 ps worse in flat timing with
# the top. The repair adds that on every path that ends at or leaves a partition pin, as hold
# uncertainty at the capture clock pins: the partitions' own clock pins, and the clock pins of
# the top's registers that partition outputs reach. Those registers' other paths get it too.
# Sign-off also reads hold at the partitions' pins up to 10.3 ps below the flow, where elsewhere
# the repair's margin covers it (runs/hold_margin.rst), so the pins get the rest of that as well.
# read_sdc clears it, so it is set again after each read.
set flat_hold_loss 5.0
set partition_pin_difference 11.0
proc boundary_hold_margin {} {
    set uncertainty [expr {[clock_hold_uncertainty] + $::flat_hold_loss}]
    set partitions [get_cells -filter "ref_name == psb_port"]
    set pin_uncertainty [expr {$uncertainty + max(0.0, $::partition_pin_difference - $::hold_margin)}]
    set_clock_uncertainty -hold $pin_uncertainty [concat [get_pins -of_objects $partitions -filter "name == clk"] \
        [get_pins -of_objects $partitions -filter "name == ring_clk"]]
    set pins {}
    set registers {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "psb_port"} continue
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
        }
    }
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set name [$inst getName]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set master [[$inst getMaster] getName]
            if {$master eq "psb_port"} continue
            if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
                dict set registers $name/CLK 1
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    foreach name [dict keys $registers] { lappend pins [get_pins $name] }
    set_clock_uncertainty -hold $uncertainty $pins
    puts [format "hold: %.1f ps of uncertainty at the partition pins, %.1f ps at %d clock pins behind them" \
        $pin_uncertainty $uncertainty [llength $pins]]
}
