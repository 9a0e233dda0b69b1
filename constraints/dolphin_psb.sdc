# dolphin_psb, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Test controls
# Sign-off holds the block in functional operation; the flow leaves both inputs free.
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

# Register access and the ring reset
set_input_delay {*}$ring -max 5000 [get_ports {ring_req_valid ring_req_write ring_req_port* ring_req_addr* ring_req_wdata* ring_rst_n}]
set_input_delay {*}$ring -min 0 [get_ports {ring_req_valid ring_req_write ring_req_port* ring_req_addr* ring_req_wdata* ring_rst_n}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_req_ready ring_rsp_*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_req_ready ring_rsp_*}]

# Core reset, memory BIST and test
set core_in [get_ports {rst_n mbist_start test_mode scan_en scan_in*}]
set_input_delay {*}$core -max 450 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 450 [get_ports {mbist_done mbist_fail scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {mbist_done mbist_fail scan_out*}]
