# psb_port power grid: M1 and M2 rails, M5 straps (across the SRAMs' M4 supply stripes too) and M6
# straps, whose shapes are the partition's supply pins for the top's M7 straps
source [file join [file dirname [info script]] .. common.tcl]
load_stage 1_floorplan
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Stripes
# Rails follow the rows. M5 pairs repeat every 2.7 um and M6 pairs every 5.4 um, so no cell is
# more than 1.35 um of rail from a strap. The M5 straps run over the pass-through bus too. Kept
# off it, they would leave the west rows fed from the core edge alone over 28 um of rail (40 mV of
# drop), while the bus finds most of the M5 tracks between them anyway.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Tracker SRAM
# It draws about 4 mA through eight short M4 stripes a net, and only one M6 strap of each net
# crosses it, so the core's straps left 7.7 mV at its pins. M5 straps at 0.9 um take the current
# up to that M6 strap from every part of the stripes. They are as wide as the core's (0.12 um),
# so that their joints to the SRAM's 0.096 um stripes are the kit's two-cut VIA45 with a 0.024 um
# M4 landing. Straps of 0.216 um got a generated via whose M4 landing filled the whole crossing,
# 0.096 um tall, an even multiple of the M4 width, which the deck's M4.W.3 does not allow.
set tracker {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
        lappend tracker [$inst getName]
    }
}
define_pdn_grid -name tracker -macro -instances $tracker -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid tracker -layer M5 -width 0.12 -spacing 0.072 -pitch 0.9 -offset 0.3
add_pdn_connect -grid tracker -layers {M4 M5}
add_pdn_connect -grid tracker -layers {M5 M6}

# Other SRAMs: their M4 supply stripes take vias up to the core's M5 straps that cross them
define_pdn_grid -name sram -macro -default -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 2_pdn
