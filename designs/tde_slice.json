{
  "top": "tde_slice",
  "files": [
    "rtl/tde_pkg.sv",
    "rtl/tde_byte_merge.sv",
    "rtl/tde_egress_fifo.sv",
    "rtl/tde_gather_store.sv",
    "rtl/tde_inline_buffer.sv",
    "rtl/tde_prefetch.sv",
    "rtl/tde_queue_arbiter.sv",
    "rtl/tde_ring_node.sv",
    "rtl/tde_slice.sv",
    "rtl/tde_slice_config.sv",
    "rtl/tde_slice_intake.sv",
    "rtl/tde_sram_128x64.sv",
    "rtl/tde_sram_256x128.sv",
    "rtl/tde_sram_64x256.sv",
    "rtl/tde_staging.sv",
    "rtl/tde_sync.sv",
    "rtl/tde_tx_sequencer.sv",
    "rtl/tde_wr_table.sv",
    "models/fakeram7_128x64.sv",
    "models/fakeram7_64x256.sv",
    "models/fakeram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tde_tb",
    "files": [
      "rtl/tde_clock_gate.sv",
      "rtl/tde_completion_router.sv",
      "rtl/tde_dispatch.sv",
      "rtl/tde_egress_arbiter.sv",
      "rtl/tde_read_arbiter.sv",
      "rtl/tde_reset_control.sv",
      "rtl/tde_slice_clock_control.sv",
      "rtl/tde_sram_256x64.sv",
      "rtl/tde_tag_allocator.sv",
      "rtl/tde_top.sv",
      "rtl/tde_top_config.sv",
      "models/fakeram_256x64.sv",
      "tb/tde_model.sv",
      "tb/tde_stimulus.sv",
      "tb/tde_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=one_slice",
      "+test=slow_host",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=faults",
      "+test=config",
      "+test=staging",
      "+test=merge",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tde_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/tde_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
