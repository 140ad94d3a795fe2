{
  "top": "hmb_slice",
  "files": [
    "rtl/common/hmb_pkg.sv",
    "rtl/common/hmb_clock_gate.sv",
    "rtl/common/hmb_reset_sync.sv",
    "rtl/common/hmb_ring_stop.sv",
    "rtl/common/hmb_sram_64x64.sv",
    "rtl/common/hmb_sync.sv",
    "rtl/slice/hmb_conflict_check.sv",
    "rtl/slice/hmb_pending_table.sv",
    "rtl/slice/hmb_response_buffer.sv",
    "rtl/slice/hmb_round_robin.sv",
    "rtl/slice/hmb_slice.sv",
    "rtl/slice/hmb_slice_egress.sv",
    "rtl/slice/hmb_slice_ingress.sv",
    "rtl/slice/hmb_slice_regs.sv",
    "rtl/slice/hmb_tag_pool.sv",
    "rtl/slice/hmb_write_merge.sv"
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hmb_tb",
    "files": [
      "rtl/top/hmb_beat_owner.sv",
      "rtl/top/hmb_bisnp.sv",
      "rtl/top/hmb_fab_egress.sv",
      "rtl/top/hmb_fab_ingress.sv",
      "rtl/top/hmb_link_egress.sv",
      "rtl/top/hmb_link_ingress.sv",
      "rtl/top/hmb_output_stage.sv",
      "rtl/top/hmb_reset_ctrl.sv",
      "rtl/top/hmb_spine_relay.sv",
      "rtl/top/hmb_top.sv",
      "rtl/top/hmb_top_regs.sv",
      "rtl/top/hmb_top_round_robin.sv",
      "tb/hmb_ref_model.sv",
      "tb/hmb_tb_handshake.sv",
      "tb/hmb_tb_device.sv",
      "tb/hmb_tb_fabric.sv",
      "tb/hmb_tb_ring_host.sv",
      "tb/hmb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=collide",
      "+test=bisnp",
      "+test=backpressure",
      "+test=full",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=bad_tags",
      "+test=latency"
    ],
    "instance": "dut.u_slice_0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/hmb_ref_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hmb_slice/setup.tcl",
    "sdc": [
      "constraints/hmb_slice_func.sdc",
      "constraints/hmb_slice_shift.sdc"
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
