# dolphin_psb power grid: rails and M5/M6 straps in the spine and channels, M7 straps over the whole
# die onto the partitions' M6 supply pins, and the M8/M9 mesh under the bumps
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] views.tcl]
load_stage 1_floorplan
set_routing_layers -signal M2-M7 -clock M4-M7

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Stripes
# The spine and channels get rails and M5 and M6 pairs every 5.4 um, so their M5 is half as dense
# as the partition's, whose M5 pairs are every 2.7 um.
# M7 pairs every 10.8 um take a tenth of M7, which the crossbar shares in the spine. M8 and M9 carry
# power alone: 1.5 um straps every 5 um leave 30% of each layer to each net, which keeps the
# spread from a bump to the partitions within the top's share of the drop. The mesh is set off so
# that every bump centre falls midway between a VDD and a VSS strap, and each pad covers three
# straps of its own net.
source [file join [file dirname [info script]] bump_grid.tcl]
set mesh_x [expr {fmod($bump_x0 + 3.75, 5.0)}]
set mesh_y [expr {fmod($bump_y0 + 3.75, 5.0)}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 2.0 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset $mesh_y
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset $mesh_x

# Vias above M6 at a cut pitch that keeps the deck's cut spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their grid ends at M6, whose straps are their supply pins; the M7 straps that
# cross them take vias down onto those pins
define_pdn_grid -name partitions -macro -cells psb_port -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_pdn
