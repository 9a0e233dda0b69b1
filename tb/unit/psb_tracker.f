-Irtl
rtl/psb_pkg.sv
sim/fakeram7_64x28.sv
rtl/psb_sram_64x28.sv
sim/ICGx1_ASAP7_75t_L.sv
rtl/psb_clock_gate.sv
rtl/psb_tracker.sv
tb/unit/psb_tracker_tb.sv
