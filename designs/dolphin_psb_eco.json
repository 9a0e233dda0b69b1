{
  "top": "dolphin_psb",
  "files": [
    "build/eco_src/rtl/psb_pkg.sv",
    "build/eco_src/rtl/psb_sync.sv",
    "build/eco_src/rtl/psb_clock_gate.sv",
    "build/eco_src/rtl/psb_sram_256x64.sv",
    "build/eco_src/rtl/psb_sram_256x34.sv",
    "build/eco_src/rtl/psb_sram_64x28.sv",
    "build/eco_src/rtl/psb_mbist.sv",
    "build/eco_src/rtl/psb_passthrough.sv",
    "build/eco_src/rtl/psb_pools.sv",
    "build/eco_src/rtl/psb_free_lines.sv",
    "build/eco_src/rtl/psb_store.sv",
    "build/eco_src/rtl/psb_queues.sv",
    "build/eco_src/rtl/psb_tracker.sv",
    "build/eco_src/rtl/psb_ingress.sv",
    "build/eco_src/rtl/psb_egress.sv",
    "build/eco_src/rtl/psb_regs.sv",
    "build/eco_src/rtl/psb_revision_bit.sv",
    "build/eco_src/rtl/psb_ring_node.sv",
    "build/eco_src/rtl/psb_port.sv",
    "build/eco_src/rtl/psb_reset_sync.sv",
    "build/eco_src/rtl/psb_reset_pipe.sv",
    "build/eco_src/rtl/psb_mbist_start.sv",
    "build/eco_src/rtl/psb_ring_master.sv",
    "build/eco_src/rtl/psb_allocator.sv",
    "build/eco_src/rtl/psb_xbar_source_stage.sv",
    "build/eco_src/rtl/psb_xbar_dest_stage.sv",
    "build/eco_src/rtl/dolphin_psb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psb_tb",
    "files": [
      "build/eco_src/tb/psb_tb_pkg.sv",
      "build/eco_src/tb/psb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=latency",
      "+test=exhaust",
      "+test=hazard",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ring +config_check",
      "+test=mbist",
      "+test=mbist_fault +sram_fault"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/psb_tb_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_64x28",
    "psb_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dolphin_psb.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
