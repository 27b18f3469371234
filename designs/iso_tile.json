{
  "top": "iso_tile",
  "files": [
    "rtl/iso_pkg.sv",
    "rtl/iso_clock_gate.sv",
    "rtl/iso_pair.sv",
    "rtl/iso_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.891,
      "target_ns": 0.891
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "iso_top_tb",
    "files": [
      "rtl/iso_pkg.sv",
      "rtl/iso_sync.sv",
      "rtl/iso_reset_sync.sv",
      "rtl/iso_clock_gate.sv",
      "rtl/iso_sram.sv",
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
      "rtl/iso_top.sv",
      "tb/iso_memory_trace_pkg.sv",
      "tb/fakeram7_64x256.sv",
      "tb/iso_top_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile_0_0",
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
      "+test=cases"
    ],
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/iso_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/iso_tile.mk",
    "sdc": [
      "constraints/iso_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
