{
  "top": "spc_slice",
  "files": [
    "rtl/spc_clock_gate.sv",
    "rtl/spc_edge_select.sv",
    "rtl/spc_pair_lane.sv",
    "rtl/spc_window_regs.sv",
    "rtl/spc_stub_queue.sv",
    "rtl/spc_slice_input.sv",
    "rtl/spc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "spc_tb",
    "files": [
      "rtl/spc_sync.sv",
      "rtl/spc_reset_sync.sv",
      "rtl/spc_sram_hit.sv",
      "rtl/spc_sram_bend.sv",
      "rtl/spc_sram_ofs.sv",
      "rtl/spc_merge.sv",
      "rtl/spc_tag.sv",
      "rtl/spc_hit_write.sv",
      "rtl/spc_cfg.sv",
      "rtl/spc_top.sv",
      "tb/spc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice1",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=tables",
      "+test=hits",
      "+test=edges",
      "+test=overload",
      "+test=pairing",
      "+test=collide",
      "+test=boundary",
      "+test=saturate",
      "+test=merger"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spc_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/spc_slice/settings.tcl",
    "sdc": [
      "constraints/spc_slice.sdc"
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
