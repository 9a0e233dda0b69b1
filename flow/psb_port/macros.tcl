# SRAM placement
# Sides are those of the partition itself: west is the outer edge (link and ring), east the spine
# (crossbar and allocator). The two store banks stand back to back in the middle, bank 0 with its
# pins towards the ingress logic and bank 1 towards the egress logic. Slice s of both banks sits at
# the same height, so the 64 data bits of a slice run straight across from the link pins to the
# crossbar pins. fakeram pins are all on the macro's left edge, so MY turns them to the east.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# Macro origins on 2.16 um in y (rows and M4 tracks agree there) and on sites in x
proc place_sram {inst x y orient} {
    set y [expr {round($y / 2.16) * 2.16}]
    set x [expr {round($x / 0.054) * 0.054}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Halo of 2 um round each SRAM, as the rows are cut, and a channel of 6 um on its pin edge that
# global placement leaves free, for the pin escapes and the hold buffers that the SRAM inputs need
proc keep_out {inst} {
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    create_blockage -inst [$inst getName] -region [list [expr {$x0 - 2}] [expr {$y0 - 2}] [expr {$x1 + 2}] [expr {$y1 + 2}]]
    if {[$inst getOrient] eq "MY"} {
        create_blockage -inst [$inst getName] -soft -region [list [expr {$x1 + 2}] $y0 [expr {$x1 + 8}] $y1]
    } else {
        create_blockage -inst [$inst getName] -soft -region [list [expr {$x0 - 8}] $y0 [expr {$x0 - 2}] $y1]
    }
}

set store {}
set descriptors {}
set tracker {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 { lappend store $inst }
        fakeram7_256x34 { lappend descriptors $inst }
        fakeram7_64x28 { lappend tracker $inst }
    }
}
if {[llength $store] != 8 || [llength $descriptors] != 1 || [llength $tracker] != 1} {
    error "expected 8 store, 1 descriptor and 1 tracker SRAM"
}

# Store: the west region (pass-through corridor and ingress) takes 25% of the width, the east
# region (queues, tracker, egress) the rest beside the SRAM block
set store_width 16.72
set store_height 42.0
set bank0_x [expr {round(($core_llx + 0.25 * ($core_urx - $core_llx)) / 0.054) * 0.054}]
# The banks stand 0.128 um apart: the SRAMs' M4 obstructions are wide metal, which needs 0.072 um,
# and abutting on the site grid would leave them 0.02 um apart
set bank1_x [expr {$bank0_x + ceil(($store_width + 0.1) / 0.054) * 0.054}]
# Slices stack on 43.2 um, the nearest step of the 2.16 um grid above the SRAM height
set slice_pitch 43.2
set store_y [expr {($core_lly + $core_ury - 3 * $slice_pitch - $store_height) / 2}]
foreach inst $store {
    regexp {g_bank\\?\[(\d)\\?\]\.g_slice\\?\[(\d)\\?\]} [$inst getName] -> bank slice
    set y [expr {$store_y + $slice * $slice_pitch}]
    if {$bank == 0} {
        place_sram $inst $bank0_x $y R0
    } else {
        place_sram $inst $bank1_x $y MY
    }
}

# Descriptor and tracker SRAMs: east of the store behind a 12 um channel for its read data, at the
# south end, pins to the east where the queue and tracker flops are
set east_x [expr {$bank1_x + $store_width + 12}]
place_sram [lindex $descriptors 0] $east_x [expr {$core_lly + 2.16}] MY
place_sram [lindex $tracker 0] $east_x [expr {$core_lly + 2.16 + 42 + 6.48}] MY

foreach inst [concat $store $descriptors $tracker] {
    keep_out $inst
}
