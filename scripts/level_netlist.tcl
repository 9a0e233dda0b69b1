# Netlist of a level's final database (BUILD_DIR) into CHECK_DIR, for the flat checks
source [file join [file dirname [info script]] .. flow common.tcl]
file mkdir $::env(CHECK_DIR)
read_db $build/final.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_DIR)/$::env(DESIGN).v
