# Top pin placement
# Link ports sit on the die edge level with their partition's link pins and on the same layer, so
# each crosses the edge channel straight: the left edge for ports 0 to 3, the right edge for 4 to 7.
# The pass-through bus of each column enters at the north edge above its first partition's input
# pins and leaves at the south edge below its last partition's output pins. Clocks, resets, ring,
# memory BIST, test and the other scan ports sit on the south edge of the spine.
proc pin_center {iterm} {
    set box [$iterm getBBox]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    return [list $layer [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set placed {}
foreach port {0 1 2 3 4 5 6 7} {
    set edge_x [expr {$port < 4 ? 0 : $die_w}]
    foreach iterm [[$block findInst u_port$port] getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match link_* $name]} continue
        lassign [pin_center $iterm] layer x y
        set top link$port[string range $name 4 end]
        place_pin -pin_name $top -layer $layer -location [list $edge_x $y] -force_to_die_boundary
        lappend placed $top
    }
}

foreach {column first last} {l 0 3 r 4 7} {
    foreach {port side edge_y} [list $first in $die_h $last out 0] {
        foreach iterm [[$block findInst u_port$port] getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![string match iopass_${side}_* $name]} continue
            lassign [pin_center $iterm] layer x y
            set top iopass_$column[string range $name 6 end]
            place_pin -pin_name $top -layer $layer -location [list $x $edge_y] -force_to_die_boundary
            lappend placed $top
        }
    }
}

# The scan ports of the northern partitions' chains (P0, P1, P4 and P5) sit on the north edge of the
# spine instead, since from the south edge their paths cross 500 to 700 um of spine in one cycle
set north {}
foreach port {0 1 4 5} {
    for {set chain [expr {8 * $port}]} {$chain < 8 * $port + 8} {incr chain} {
        lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
        lappend placed "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}

set placed [lsort $placed]
set rest {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    if {[lsearch -exact -sorted $placed [$term getName]] < 0} {
        lappend rest [$term getName]
    }
}
set_io_pin_constraint -region top:[expr {$spine_x0 + 2}]-[expr {$spine_x1 - 2}] -pin_names $north
set_io_pin_constraint -region bottom:[expr {$spine_x0 + 2}]-[expr {$spine_x1 - 2}] -pin_names $rest
# The spine's ports on the north and south edges are on M3, since M5 carries the supply straps
# there. The straps (pairs 0.312 um wide every 5.4 um from x = 0.3 um, as in pdn.tcl) stand on via
# stacks at every rail, the edge rows' too, whose M3 pads reach the die edge: pins keep 0.15 um
# clear of them.
set excluded {}
for {set strap 0} {0.3 + $strap * 5.4 < $die_w} {incr strap} {
    set x0 [expr {0.3 + $strap * 5.4 - 0.15}]
    set x1 [expr {0.3 + $strap * 5.4 + 0.312 + 0.15}]
    if {$x1 < $spine_x0 || $x0 > $spine_x1} continue
    foreach edge {top bottom} {
        lappend excluded -exclude $edge:$x0-$x1
    }
}
place_pins -hor_layers M4 -ver_layers M3 -min_distance 4 -min_distance_in_tracks {*}$excluded
