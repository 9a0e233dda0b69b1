# Pin placement
# West (outer) edge: link layer, ring and ring_clk. East (spine) edge: crossbar, allocator, clk
# and the rest. Pass-through in on the north edge and out on the south edge at the same x, so the
# column's bus drops straight through. Horizontal pins on M4, vertical ones on M5.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_lly [ord::dbu_to_microns [$die yMin]]
set die_ury [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_ury [ord::dbu_to_microns [$core yMax]]

proc bits {name first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Data pins of slice s beside the store SRAMs of slice s, on both sides
foreach inst [$block getInsts] {
    if {![regexp {g_bank\\?\[0\\?\]\.g_slice\\?\[(\d)\\?\]} [$inst getName] -> slice]} continue
    set box [$inst getBBox]
    set range "[ord::dbu_to_microns [$box yMin]]-[ord::dbu_to_microns [$box yMax]]"
    set first [expr {64 * $slice}]
    set_io_pin_constraint -region left:$range \
        -pin_names [concat [bits link_rx_data $first 64] [bits link_tx_data $first 64]]
    set_io_pin_constraint -region right:$range \
        -pin_names [concat [bits xbar_in_data $first 64] [bits xbar_out_data $first 64]]
}

# Pass-through: one bit every second M5 track from 4 um inside the core's west edge. The bus runs
# straight down on the M5 tracks between the power straps.
set pitch 0.096
set x [expr {$core_llx + 4}]
foreach bit [concat valid [bits data 0 256]] {
    set suffix [expr {$bit eq "valid" ? "_valid" : "_$bit"}]
    place_pin -pin_name iopass_in$suffix -layer M5 -location [list $x $die_ury] -force_to_die_boundary
    place_pin -pin_name iopass_out$suffix -layer M5 -location [list $x $die_lly] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

# Scan chains: chain c on clk serves the c-th of seven bands of the core from the south, in at
# its foot and out at its head on the spine edge. The ring_clk chain starts and ends beside the
# ring ports.
set die_urx [ord::dbu_to_microns [$die xMax]]
set die_llx [ord::dbu_to_microns [$die xMin]]
set band [expr {($core_ury - $core_lly) / 7}]
for {set chain 0} {$chain < 7} {incr chain} {
    set foot [expr {$core_lly + ($chain + 0.1) * $band}]
    set head [expr {$core_lly + ($chain + 0.9) * $band}]
    place_pin -pin_name "scan_in\[$chain\]" -layer M4 -location [list $die_urx $foot] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M4 -location [list $die_urx $head] -force_to_die_boundary
}

# Everything else by side
set west {}
set east {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(iopass_|scan_in|scan_out|link_rx_data|link_tx_data|xbar_in_data|xbar_out_data)} $name]} continue
    if {[regexp {^(link_|ring_)} $name]} {
        lappend west $name
    } else {
        lappend east $name
    }
}
set_io_pin_constraint -region left:* -pin_names [concat $west {scan_in[7] scan_out[7]}]
set_io_pin_constraint -region right:* -pin_names $east

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
