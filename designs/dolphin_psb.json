{
  "top": "dolphin_psb",
  "files": [
    "rtl/psb_pkg.sv",
    "rtl/psb_sync.sv",
    "rtl/psb_clock_gate.sv",
    "rtl/psb_sram_256x64.sv",
    "rtl/psb_sram_256x34.sv",
    "rtl/psb_sram_64x28.sv",
    "rtl/psb_mbist.sv",
    "rtl/psb_passthrough.sv",
    "rtl/psb_pools.sv",
    "rtl/psb_free_lines.sv",
    "rtl/psb_store.sv",
    "rtl/psb_queues.sv",
    "rtl/psb_tracker.sv",
    "rtl/psb_ingress.sv",
    "rtl/psb_egress.sv",
    "rtl/psb_regs.sv",
    "rtl/psb_revision_bit.sv",
    "rtl/psb_ring_node.sv",
    "rtl/psb_port.sv",
    "rtl/psb_reset_sync.sv",
    "rtl/psb_reset_pipe.sv",
    "rtl/psb_mbist_start.sv",
    "rtl/psb_ring_master.sv",
    "rtl/psb_allocator.sv",
    "rtl/psb_xbar_source_stage.sv",
    "rtl/psb_xbar_dest_stage.sv",
    "rtl/dolphin_psb.sv"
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
      "build/bench/tb/psb_tb_pkg.sv",
      "build/bench/tb/psb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +scan_shift",
      "+test=latency +alloc_fair",
      "+test=exhaust",
      "+test=hazard +ndr_reserve",
      "+test=reset_core +ring_reset_read",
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