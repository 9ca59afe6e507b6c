{
  "top": "spc_top",
  "files": [
    "rtl/spc_clock_gate.sv",
    "rtl/spc_edge_select.sv",
    "rtl/spc_pair_lane.sv",
    "rtl/spc_window_regs.sv",
    "rtl/spc_stub_queue.sv",
    "rtl/spc_slice_input.sv",
    "rtl/spc_slice.sv",
    "rtl/spc_sync.sv",
    "rtl/spc_reset_sync.sv",
    "rtl/spc_sram_hit.sv",
    "rtl/spc_sram_bend.sv",
    "rtl/spc_sram_ofs.sv",
    "rtl/spc_merge.sv",
    "rtl/spc_tag.sv",
    "rtl/spc_hit_write.sv",
    "rtl/spc_cfg.sv",
    "rtl/spc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "sc_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spc_tb",
    "files": [
      "tb/spc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=tables",
      "+test=hits",
      "+test=edges",
      "+test=overload,recovery",
      "+test=pairing",
      "+test=collide",
      "+test=boundary",
      "+test=saturate",
      "+test=merger,slice_rate,bx_numbers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spc_model.py",
  "macros": [
    "spc_slice",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/spc_top/settings.tcl",
    "sdc": [
      "constraints/spc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stub_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
