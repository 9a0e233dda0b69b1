rtl/psb_pkg.sv
rtl/psb_sync.sv
rtl/psb_reset_sync.sv
rtl/psb_reset_pipe.sv
rtl/psb_clock_gate.sv
rtl/psb_sram_256x64.sv
rtl/psb_sram_256x34.sv
rtl/psb_sram_64x28.sv
rtl/psb_mbist.sv
rtl/psb_mbist_start.sv
rtl/psb_passthrough.sv
rtl/psb_pools.sv
rtl/psb_free_lines.sv
rtl/psb_store.sv
rtl/psb_queues.sv
rtl/psb_tracker.sv
rtl/psb_ingress.sv
rtl/psb_egress.sv
rtl/psb_regs.sv
rtl/psb_ring_node.sv
rtl/psb_ring_master.sv
rtl/psb_allocator.sv
rtl/psb_xbar_source_stage.sv
rtl/psb_xbar_dest_stage.sv
rtl/psb_port.sv
rtl/dolphin_psb.sv
sim/ICGx1_ASAP7_75t_L.sv
sim/fakeram7_256x34.sv
sim/fakeram7_64x28.sv
sim/fakeram_256x64.sv
tb/psb_tb_pkg.sv
tb/psb_tb.sv
