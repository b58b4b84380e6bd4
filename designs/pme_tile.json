{
  "top": "pme_tile",
  "files": ["rtl/lib/pme_clock_gate.sv", "rtl/tile/tile_control.sv", "rtl/tile/tile_window.sv", "rtl/tile/pme_lane.sv", "rtl/tile/tile_accum.sv", "rtl/tile/pme_tile.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pme_tile_tb",
    "files": ["tb/pme_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tile"],
    "seconds": 10,
    "plusargs": ["+test=stereo +seed=1", "+test=stereo +seed=0", "+test=flow +seed=2", "+test=flow +seed=0",
                 "+test=hand +seed=0", "+test=hand +seed=5", "+test=limits +seed=3", "+test=reset +seed=4",
                 "+test=partial +seed=0", "+test=partial +seed=7", "+test=compare +seed=0",
                 "+test=upper +seed=6"]
  },
  "spec": "doc/specification.rst",
  "model": "model/pme_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/pme_tile/setup.tcl", "sdc": ["constraints/pme_tile.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
