# dolphin_psb, scan shift (ps, fF)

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

# Shift: scan_en and test_mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Every port gets half the shift period
set core_in [get_ports -filter "direction == input" {link* iopass_* rst_n mbist_start scan_in*}]
set core_out [get_ports -filter "direction == output" {link* iopass_* mbist_done mbist_fail scan_out*}]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

set_input_delay {*}$ring -max 5000 [get_ports {ring_req_valid ring_req_write ring_req_port* ring_req_addr* ring_req_wdata* ring_rst_n}]
set_input_delay {*}$ring -min 0 [get_ports {ring_req_valid ring_req_write ring_req_port* ring_req_addr* ring_req_wdata* ring_rst_n}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_req_ready ring_rsp_*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_req_ready ring_rsp_*}]
