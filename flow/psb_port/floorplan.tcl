# psb_port floorplan: outline, macros, taps, pins and the swap to scan flops
source [file join [file dirname [info script]] .. common.tcl]
load_stage netlist
set here [file dirname [info script]]

# Outline
# The core holds the cells after the swap to scan flops, grown by 15% for repair, the clock tree and
# the SRAMs' hold buffers (8 to 24% was seen from a scan netlist to a routed block), and the SRAMs,
# at 52% utilization and 1.4 times as tall as wide. The core is never shorter than the store's
# column of four SRAMs on their 43.2 um pitch with a halo and two rows at each end.
set site_width 0.054
set row_height 0.270
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [$master getName] -> size]} {
        set scan [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_L]
        set scan_area [expr {$scan_area + [ord::dbu_to_microns [expr {[$scan getWidth] - [$master getWidth]}]] * $row_height}]
    }
}
set utilization 0.52
set growth 1.15
set stack_height [expr {3 * 43.2 + 42.0 + 2 * (2.0 + 2 * $row_height)}]
set core_area [expr {(($cell_area + $scan_area) * $growth + $macro_area) / $utilization}]
set core_height [expr {max(sqrt($core_area * 1.4), $stack_height)}]
set core_width [expr {$core_area / $core_height}]
set rows [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($core_width / $site_width))}]
puts [format "outline: cells %.0f um2, scan %.0f um2, SRAMs %.0f um2, core %.1f x %.1f um" \
    $cell_area $scan_area $macro_area [expr {$sites * $site_width}] [expr {$rows * $row_height}]]

# Pins sit on the die edge; the margin keeps the rails and taps off them
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space 1.08
source $platform/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

source $here/macros.tcl

# Taps every 25 um, so that no cell is over 12.5 um from one; endcaps at the row ends and beside
# the macros, whose halo keeps the rows 2 um away
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

source $here/pins.tcl

source $here/scan.tcl
swap_scan_flops

save_stage 1_floorplan
