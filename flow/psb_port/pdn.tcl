# psb_port power grid: M1 and M2 rails, M5 straps (across the SRAMs' M4 supply stripes too) and M6
# straps, whose shapes are the partition's supply pins for the top's M7 straps
source [file join [file dirname [info script]] .. common.tcl]
load_stage 1_floorplan
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Pass-through corridor: no M5 strap between the first and last iopass pin and 1 um either side,
# so that the 257 wires of the bus run straight down on M5. A routing obstruction keeps the
# straps out while the grid is built and is removed afterwards.
set xs {}
foreach term [$block getBTerms] {
    if {[string match iopass_in* [$term getName]]} {
        lappend xs [[$term getBBox] xMin]
    }
}
set corridor_x0 [expr {[tcl::mathfunc::min {*}$xs] - [ord::microns_to_dbu 1.0]}]
set corridor_x1 [expr {[tcl::mathfunc::max {*}$xs] + [ord::microns_to_dbu 1.0]}]
set die [$block getDieArea]
set corridor [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
    $corridor_x0 [$die yMin] $corridor_x1 [$die yMax]]

# Stripes
# Rails follow the rows. M5 and M6 pairs repeat every 5.4 um, so no cell is more than 2.7 um of
# rail from a strap; the drop budget of the partition (0.5%) is spent almost all in M2.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: their M4 supply stripes take vias up to the core's M5 straps that cross them
define_pdn_grid -name sram -macro -default -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
odb::dbObstruction_destroy $corridor

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_pdn
