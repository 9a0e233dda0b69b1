# psb_port, functional mode (ps, fF)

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

# The SRAMs have only a typical view, so they get twice the derate
foreach macro {fakeram_256x64 fakeram7_256x34 fakeram7_64x28} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Test controls
# Sign-off holds the partition in functional operation. The flow leaves both inputs free, so
# that shift paths get their hold repair along with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Link layer
set link_in [get_ports -filter "direction == input" link_*]
set link_out [get_ports -filter "direction == output" link_*]
set_input_delay {*}$core -max 500 $link_in
set_input_delay {*}$core -min 0 $link_in
set_output_delay {*}$core -max 500 $link_out
set_output_delay {*}$core -min 0 $link_out

# Crossbar, spine registers beside the partition
set_input_delay {*}$core -max 350 [get_ports xbar_in_*]
set_input_delay {*}$core -min 0 [get_ports xbar_in_*]
set_output_delay {*}$core -max 400 [get_ports xbar_out_*]
set_output_delay {*}$core -min 0 [get_ports xbar_out_*]

# Egress allocator, in the middle of the spine
set_input_delay {*}$core -max 700 [get_ports alloc_grant_*]
set_input_delay {*}$core -min 0 [get_ports alloc_grant_*]
set alloc_out [get_ports {alloc_depth* alloc_credit* alloc_open}]
set_output_delay {*}$core -max 700 $alloc_out
set_output_delay {*}$core -min 0 $alloc_out

# CXL.io pass-through, partition to partition
set_input_delay {*}$core -max 550 [get_ports iopass_in_*]
set_input_delay {*}$core -min 0 [get_ports iopass_in_*]
set_output_delay {*}$core -max 550 [get_ports iopass_out_*]
set_output_delay {*}$core -min 0 [get_ports iopass_out_*]

# Reset pipeline, memory BIST and test
set core_controls [get_ports {rst_n mbist_start test_mode scan_en}]
set_input_delay {*}$core -max 500 $core_controls
set_input_delay {*}$core -min 0 $core_controls
set_output_delay {*}$core -max 500 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -min 0 [get_ports {mbist_done mbist_fail}]

# Scan chains 0 to 6 run on clk, chain 7 on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# Register ring
set ring_in [get_ports {ring_in_* ring_rst_n scan_in[7]}]
set ring_out [get_ports {ring_out_* scan_out[7]}]
set_input_delay {*}$ring -max 3000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 3000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# port_id is strapped at the top and never toggles. Only the ring node reads it, so it is timed
# with the ring frame that it is compared with.
set_input_delay {*}$ring -max 3000 [get_ports port_id*]
set_input_delay {*}$ring -min 0 [get_ports port_id*]

# Crossings between clk and ring_clk
# Each is bounded to one core period, with clock latency left out, and has no hold check.
# req, ack, the core reset state and the enable enter the other domain through two-flop
# psb_sync synchronizers, whose first stage may go metastable by design.
set core_sync [get_cells u_ring_node.u_req_sync.meta*]
set ring_sync [get_cells {u_ring_node.u_ack_sync.meta* u_ring_node.u_reset_sync.meta* u_ring_node.u_enabled_sync.meta*}]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_sync
set_false_path -hold -from [get_clocks ring_clk] -to $core_sync
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to $ring_sync
set_false_path -hold -from [get_clocks clk] -to $ring_sync

# The request fields are loaded before req rises and held until ack has fallen again, so the
# core samples them only while they are still.
set request [get_cells {u_ring_node.held_write* u_ring_node.held_addr* u_ring_node.held_wdata*}]
set_max_delay 1250 -ignore_clock_latency -from $request -to [get_clocks clk]
set_false_path -hold -from $request -to [get_clocks clk]

# The read data and error are loaded with the core's ack, never while the core is in reset, and
# held while ack is high and through a core reset, so the ring side samples them only once the
# synchronized ack has risen.
set response [get_cells {u_ring_node.hold_rdata* u_ring_node.hold_error*}]
set_max_delay 1250 -ignore_clock_latency -from $response -to [get_clocks ring_clk]
set_false_path -hold -from $response -to [get_clocks ring_clk]

# The configuration is writable only while the port is disabled, and the core copies it only when
# the port is enabled, so it is static whenever the core reads it.
set configuration [get_cells {u_ring_node.pool_rsv* u_ring_node.pool_shared* u_ring_node.track_rsv_* u_ring_node.hostmap*}]
set_max_delay 1250 -ignore_clock_latency -from $configuration -to [get_clocks clk]
set_false_path -hold -from $configuration -to [get_clocks clk]
