{
  "top": "pme_top",
  "files": [
    "rtl/lib/pme_sync2.sv",
    "rtl/lib/pme_reset_sync.sv",
    "rtl/lib/pme_clock_gate.sv",
    "rtl/lib/pme_sram_256x64.sv",
    "rtl/lib/pme_sram_256x256.sv",
    "rtl/tile/tile_control.sv",
    "rtl/tile/tile_window.sv",
    "rtl/tile/pme_lane.sv",
    "rtl/tile/tile_accum.sv",
    "rtl/tile/pme_tile.sv",
    "rtl/top/csr.sv",
    "rtl/top/stream_in.sv",
    "rtl/top/line_buffer.sv",
    "rtl/top/window_loader.sv",
    "rtl/top/ref_patch.sv",
    "rtl/top/field_io.sv",
    "rtl/top/hyp_gen.sv",
    "rtl/top/spine_regs.sv",
    "rtl/top/min12.sv",
    "rtl/top/row_store.sv",
    "rtl/top/pme_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pme_tb",
    "files": [
      "tb/pme_tb_source.sv",
      "tb/pme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=wide",
      "+test=stress",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=reset_sweep",
      "+test=reset_random",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pme_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "pme_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pme_top/setup.tcl",
    "sdc": [
      "constraints/pme_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
