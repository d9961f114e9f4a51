{
  "top": "zs_slice",
  "files": [
    "rtl/zs_pkg.sv",
    "rtl/zs_clock_gate.sv",
    "rtl/zs_sram_64x64.sv",
    "rtl/zs_slice_rotate.sv",
    "rtl/zs_slice_quarter_decode.sv",
    "rtl/zs_slice_sample_test.sv",
    "rtl/zs_slice_lane.sv",
    "rtl/zs_slice_flush.sv",
    "rtl/zs_slice.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "zs_top_tb",
    "files": [
      "rtl/zs_sync.sv",
      "rtl/zs_reset_sync.sv",
      "rtl/zs_top_reset.sv",
      "rtl/zs_top_port.sv",
      "rtl/zs_top_issue.sv",
      "rtl/zs_top_feed.sv",
      "rtl/zs_top_load.sv",
      "rtl/zs_top_flush.sv",
      "rtl/zs_top_merge.sv",
      "rtl/zs_top_tile_seq.sv",
      "rtl/zs_reg_table.sv",
      "rtl/zs_reg_core.sv",
      "rtl/zs_reg_port.sv",
      "rtl/zs_top.sv",
      "model/zs_ref_pkg.sv",
      "tb/zs_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=functions",
      "+test=tiles",
      "+test=order",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "macros": [
    "fakeregfile_64x64"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/zs_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/zs_ref_pkg.sv",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
