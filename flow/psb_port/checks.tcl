# CI gate on the stitched global placement: every endpoint constrained, every constraint matching
# something, legal macros and connected supplies. Each check prints a line; any miss exits 1.
source [file join [file dirname [info script]] .. common.tcl]
set misses 0
proc verdict {name ok detail} {
    global misses
    puts [format "check %-22s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} { incr misses }
}

# Queries that find nothing are errors while the constraints are read
set empty {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::strict_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::strict_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::empty "QUERY $args"
        }
        return $found
    }]
}
load_stage 4_scan
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::strict_$query $query
}
verdict constraints [expr {![llength $empty]}] [join $empty "; "]

# Unconstrained endpoints, scan_en and test_mode left free as in the flow
estimate_parasitics -placement
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained [regexp -all -line {^\s+\S+} $text]
if {[regexp {(\d+) unconstrained endpoint} $text -> count]} {
    set unconstrained $count
}
verdict unconstrained [expr {$unconstrained == 0}] "$unconstrained endpoints"

# Macros: inside the core, on the 2.16 um grid of rows and M4 tracks, in an orientation that
# their LEF allows, overlapping nothing
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
set bad {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "$name outside the core"
    }
    set y [ord::dbu_to_microns [$box yMin]]
    if {abs($y / 2.16 - round($y / 2.16)) > 1e-6} {
        lappend bad "$name off the 2.16 um grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend bad "$name in [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "$name not fixed"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend bad "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict macros [expr {![llength $bad] && [llength $boxes] == 10}] "[llength $boxes] SRAMs [join $bad {; }]"

# Supplies: every supply pin on VDD or VSS, and both grids whole. The cells are not legalized
# yet, so the grid is checked without their pin shapes.
set open {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
            lappend open "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {![llength $open]}] "[llength $open] open [lrange $open 0 4]"
foreach net {VDD VSS} {
    verdict grid_$net [expr {![catch {check_power_grid -net $net -floorplanning}]}] ""
}

write_verilog -remove_cells {TAPCELL*} $build/netlist_4_scan.v
exit [expr {$misses ? 1 : 0}]
