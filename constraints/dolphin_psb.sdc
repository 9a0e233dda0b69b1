# dolphin_psb, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock transition at every pin of the trees, at every corner (derived in the specification). The
# layout's stages before the tree have ideal clocks and leave it out, since repair would otherwise
# buffer the clock nets that the tree builder replaces.
if {![info exists ::clock_tree_built] || $::clock_tree_built} {
    set_max_transition 60 -clock_path [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Test controls
# test_mode is 0 in both modes. Sign-off also holds scan_en at 0 in the functional mode; the flow
# leaves it free, so that shift paths get their hold repair along with the functional ones.
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Link layer of the eight ports
set link_in [get_ports -filter "direction == input" link*]
set link_out [get_ports -filter "direction == output" link*]
set_input_delay {*}$core -max 450 $link_in
set_input_delay {*}$core -min 0 $link_in
set_output_delay {*}$core -max 450 $link_out
set_output_delay {*}$core -min 0 $link_out

# CXL.io pass-through, both columns
set_input_delay {*}$core -max 600 [get_ports iopass_*_in_*]
set_input_delay {*}$core -min 0 [get_ports iopass_*_in_*]
set_output_delay {*}$core -max 600 [get_ports iopass_*_out_*]
set_output_delay {*}$core -min 0 [get_ports iopass_*_out_*]

# Register access
set_input_delay {*}$ring -max 5000 [get_ports {ring_req_valid ring_req_write ring_req_port* ring_req_addr* ring_req_wdata*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_req_valid ring_req_write ring_req_port* ring_req_addr* ring_req_wdata*}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_req_ready ring_rsp_*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_req_ready ring_rsp_*}]

# Memory BIST results and test
set core_in [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max 450 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 450 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -min 0 [get_ports {mbist_done mbist_fail}]

# Scan chains: chain 8p+7 of each partition and the top's chain 71 run on ring_clk, the rest on clk
set ring_chains {}
foreach chain {7 15 23 31 39 47 55 63 71} {
    lappend ring_chains $chain
}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 72} {incr chain} {
    if {$chain in $ring_chains} {
        lappend ring_scan_in [get_ports "scan_in\[$chain\]"]
        lappend ring_scan_out [get_ports "scan_out\[$chain\]"]
    } else {
        lappend core_scan_in [get_ports "scan_in\[$chain\]"]
        lappend core_scan_out [get_ports "scan_out\[$chain\]"]
    }
}
set_input_delay {*}$core -max 450 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 450 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 5000 $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$ring -max 5000 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# Asynchronous inputs
# rst_n and ring_rst_n reach only the asynchronous clears of their reset synchronizers, and
# mbist_start only a two-flop synchronizer; each is bounded to its clock's period with no hold check.
set_max_delay 1250 -from [get_ports {rst_n mbist_start}]
set_false_path -hold -from [get_ports {rst_n mbist_start}]
set_max_delay 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
