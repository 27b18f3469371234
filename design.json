{
  "top": "iso_top",
  "files": [
    "rtl/iso_pkg.sv",
    "rtl/iso_sync.sv",
    "rtl/iso_reset_sync.sv",
    "rtl/iso_clock_gate.sv",
    "rtl/iso_sram.sv",
    "rtl/iso_pair.sv",
    "rtl/iso_tile.sv",
    "rtl/iso_part_ingest.sv",
    "rtl/iso_part_buffer.sv",
    "rtl/iso_feeder.sv",
    "rtl/iso_cand_buffer.sv",
    "rtl/iso_threshold_sender.sv",
    "rtl/iso_reduce.sv",
    "rtl/iso_divider.sv",
    "rtl/iso_result_out.sv",
    "rtl/iso_drain_ctrl.sv",
    "rtl/iso_reg_bridge.sv",
    "rtl/iso_regs.sv",
    "rtl/iso_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iso_top_tb",
    "files": [
      "tb/iso_memory_trace_pkg.sv",
      "tb/fakeram7_64x256.sv",
      "tb/iso_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=registers",
      "+test=compute_reset",
      "+test=register_reset",
      "+test=framing",
      "+test=extremes",
      "+test=ahead",
      "+test=idle",
      "+test=cases",
      "+test=least_pt"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/iso_model.py",
  "macros": [
    "fakeram7_64x256",
    "iso_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iso_top.mk",
    "sdc": [
      "constraints/iso_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_region_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "divgen: a divider unit generator, section 3.3.3"
    ]
  }
}
