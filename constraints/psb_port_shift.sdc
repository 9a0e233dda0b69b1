# psb_port, scan shift (ps, fF)

# Clocks, both shifted at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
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
foreach macro {fakeram_256x64 fakeram7_256x34 fakeram7_64x28} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Shift: scan_en high, test_mode high; the clock gates are held open through their SE pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Every port gets half the shift period
set core_in [get_ports -filter "direction == input" {link_* xbar_in_* alloc_grant_* iopass_in_* rst_n mbist_start}]
set core_out [get_ports -filter "direction == output" {link_* xbar_out_* alloc_depth* alloc_credit* alloc_open iopass_out_* mbist_done mbist_fail}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 5000 [concat $core_in $core_scan_in]
set_input_delay {*}$core -min 0 [concat $core_in $core_scan_in]
set_output_delay {*}$core -max 5000 [concat $core_out $core_scan_out]
set_output_delay {*}$core -min 0 [concat $core_out $core_scan_out]

set ring_in [get_ports {ring_in_* ring_rst_n port_id* scan_in[7]}]
set ring_out [get_ports {ring_out_* scan_out[7]}]
set_input_delay {*}$ring -max 5000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Crossings between clk and ring_clk
# The chains are one clock each, so in shift only the functional crossings remain, which the
# functional constraints explain: two-flop psb_sync synchronizers, request fields held while req
# is high, read data held while ack is high and through a core reset, and a configuration copied
# only while it is static.
# They are bounded to one shift period.
set core_sync [get_cells u_ring_node.u_req_sync.meta*]
set ring_sync [get_cells {u_ring_node.u_ack_sync.meta* u_ring_node.u_reset_sync.meta* u_ring_node.u_enabled_sync.meta*}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_sync
set_false_path -hold -from [get_clocks ring_clk] -to $core_sync
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $ring_sync
set_false_path -hold -from [get_clocks clk] -to $ring_sync

# Request fields, stable while req is high
set request [get_cells {u_ring_node.held_write* u_ring_node.held_addr* u_ring_node.held_wdata*}]
set_max_delay 10000 -ignore_clock_latency -from $request -to [get_clocks clk]
set_false_path -hold -from $request -to [get_clocks clk]

# Read data, stable while ack is high and through a core reset
set response [get_cells {u_ring_node.hold_rdata* u_ring_node.hold_error*}]
set_max_delay 10000 -ignore_clock_latency -from $response -to [get_clocks ring_clk]
set_false_path -hold -from $response -to [get_clocks ring_clk]

# Configuration, static whenever the core copies it
set configuration [get_cells {u_ring_node.pool_rsv* u_ring_node.pool_shared* u_ring_node.track_rsv_* u_ring_node.hostmap*}]
set_max_delay 10000 -ignore_clock_latency -from $configuration -to [get_clocks clk]
set_false_path -hold -from $configuration -to [get_clocks clk]
