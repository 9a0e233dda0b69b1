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

# Scan ports
# A partition's clk chains have their pins on its spine edge. Each port goes to the end of the
# spine or to the mouth of the channel between two partitions on the outer die edge, whichever is
# the shorter way from its pin. M7 runs north to south, so no wire can cross a partition to the
# outer edge straight. The ring_clk chain's pins face the outer edge, and its ports sit level with
# them. The top's own clk chains 64 to 67 serve the north half of the spine and 68 to 70 the south
# half, each from its end of the spine; its ring_clk chain 71 sits in the middle of the spine, by
# the middle channel.
set gaps {left {} right {}}
foreach {column ports} {left {0 1 2 3} right {4 5 6 7}} {
    set boxes {}
    foreach port $ports {
        set box [[$block findInst u_port$port] getBBox]
        lappend boxes [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
    set boxes [lsort -real -index 0 $boxes]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        set low [lindex $boxes [expr {$i - 1}] 1]
        set high [lindex $boxes $i 0]
        dict lappend gaps $column [expr {($low + $high) / 2}]
    }
}
set middle_gap [lindex [dict get $gaps left] 1]

set north {}
set south {}
set mouths {}
foreach port {0 1 2 3 4 5 6 7} {
    set column [expr {$port < 4 ? "left" : "right"}]
    set edge_x [expr {$port < 4 ? 0 : $die_w}]
    foreach iterm [[$block findInst u_port$port] getITerms] {
        if {![regexp {^scan_(in|out)\[(\d+)\]$} [[$iterm getMTerm] getName] -> kind chain]} continue
        set top "scan_$kind\[[expr {8 * $port + $chain}]\]"
        lassign [pin_center $iterm] layer x y
        lappend placed $top
        if {$chain == 7} {
            place_pin -pin_name $top -layer $layer -location [list $edge_x $y] -force_to_die_boundary
            continue
        }
        set best [list [expr {$die_h - $y}] north]
        if {$y < [lindex $best 0]} { set best [list $y south] }
        foreach gap [dict get $gaps $column] {
            set way [expr {abs($y - $gap) + abs($x - $edge_x)}]
            if {$way < [lindex $best 0]} { set best [list $way $column $gap] }
        }
        switch [lindex $best 1] {
            north { lappend north $top }
            south { lappend south $top }
            default { dict lappend mouths [lrange $best 1 2] [list $top $y] }
        }
    }
}
for {set chain 64} {$chain < 71} {incr chain} {
    lappend placed "scan_in\[$chain\]" "scan_out\[$chain\]"
    if {$chain < 68} {
        lappend north "scan_in\[$chain\]" "scan_out\[$chain\]"
    } else {
        lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
lappend placed "scan_in\[71\]" "scan_out\[71\]"
dict lappend mouths [list left $middle_gap] [list "scan_in\[71\]" $middle_gap] [list "scan_out\[71\]" $middle_gap]

# Ports at a channel mouth, in the order of their pins, 0.288 um apart (six M4 tracks)
dict for {mouth members} $mouths {
    lassign $mouth column gap
    set edge_x [expr {$column eq "left" ? 0 : $die_w}]
    set members [lsort -real -index 1 $members]
    set count [llength $members]
    if {$count > 24} { error "pins: $count scan ports at the $column mouth at y = $gap um" }
    set i 0
    foreach member $members {
        set y [expr {$gap + ($i - ($count - 1) / 2.0) * 0.288}]
        place_pin -pin_name [lindex $member 0] -layer M4 -location [list $edge_x $y] -force_to_die_boundary
        incr i
    }
    puts [format "pins: %d scan ports at the %s mouth at y = %.1f um" $count $column $gap]
}
puts "pins: [llength $north] scan ports on the north end of the spine, [llength $south] on the south end"

set placed [lsort $placed]
set rest {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    if {[lsearch -exact -sorted $placed [$term getName]] < 0} {
        lappend rest [$term getName]
    }
}
set_io_pin_constraint -region top:[expr {$spine_x0 + 2}]-[expr {$spine_x1 - 2}] -pin_names $north
set_io_pin_constraint -region bottom:[expr {$spine_x0 + 2}]-[expr {$spine_x1 - 2}] -pin_names [concat $rest $south]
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
