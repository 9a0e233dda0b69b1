# Partition placement
# P0 to P3 run north to south in the left column and P4 to P7 in the right one, mirrored about the
# y axis so that one abstract serves both and every partition's spine edge faces the spine.
# place_macro snaps each copy so that its pins lie on the top's tracks in either orientation.
foreach port {0 1 2 3 4 5 6 7} {
    set row [expr {$port % 4}]
    set y [expr {$die_h - $edge_channel - ($row + 1) * $part_h - $row * $channel}]
    if {$port < 4} {
        set x $channel
        set orient R0
    } else {
        set x $spine_x1
        set orient MY
    }
    place_macro -macro_name u_port$port -location [list $x $y] -orientation $orient
    [$block findInst u_port$port] setPlacementStatus FIRM
}

# Channels as placed, after the snap
foreach port {0 1 2 3 4 5 6 7} {
    set box [[$block findInst u_port$port] getBBox]
    puts [format "u_port%d %s at %.3f %.3f %.3f %.3f" $port [[$block findInst u_port$port] getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
