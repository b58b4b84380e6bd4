{
  "top": "pme_top",
  "files": [
    "build/meco/rtl/lib/pme_sync2.sv",
    "build/meco/rtl/lib/pme_reset_sync.sv",
    "build/meco/rtl/lib/pme_clock_gate.sv",
    "build/meco/rtl/lib/pme_sram_256x64.sv",
    "build/meco/rtl/lib/pme_sram_256x256.sv",
    "build/meco/rtl/tile/tile_control.sv",
    "build/meco/rtl/tile/tile_window.sv",
    "build/meco/rtl/tile/pme_lane.sv",
    "build/meco/rtl/tile/tile_accum.sv",
    "build/meco/rtl/tile/pme_tile.sv",
    "build/meco/rtl/top/csr.sv",
    "build/meco/rtl/top/line_error_row.sv",
    "build/meco/rtl/top/error_line.sv",
    "build/meco/rtl/top/stream_in.sv",
    "build/meco/rtl/top/line_buffer.sv",
    "build/meco/rtl/top/window_loader.sv",
    "build/meco/rtl/top/ref_patch.sv",
    "build/meco/rtl/top/field_io.sv",
    "build/meco/rtl/top/hyp_gen.sv",
    "build/meco/rtl/top/spine_regs.sv",
    "build/meco/rtl/top/min12.sv",
    "build/meco/rtl/top/row_store.sv",
    "build/meco/rtl/top/pme_top.sv"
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
      "build/meco/bench/tb/pme_tb_source.sv",
      "build/meco/bench/tb/pme_tb.sv"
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
      "+test=registers",
      "+test=error_line",
      "+test=error_line_tall"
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
