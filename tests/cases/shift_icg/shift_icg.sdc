# Scan shift of the case (ps)
create_clock -name clk -period 10000 [get_ports clk]

# Shift: scan_en and test_mode high, as in the partition's shift constraints
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
