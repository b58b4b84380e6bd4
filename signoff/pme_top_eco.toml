include = "signoff/pme_top.limits.toml"
name = "pme_top-eco"
design = "design.json"
patience = 3

# Leakage ECO of the routed top: threshold-voltage swaps on the frozen
# database, timed with the views of the ECO tile
[files]
synth = "build/pme_top/1_synth.v"
def = "build/pme_top_eco/6_final.def"
gds = "build/pme_top_eco/pme_top.gds"

[frozen]
start = "build/pme_top/6_final.def"
keep = ["logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "a swap to the RVT twin is a resize of the same footprint and pins, and the clock network is left out of the swaps"

[[mode]]
name = "func"
sdc = ["constraints/pme_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pme_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "pme_tile"
lef = "build/pme_tile_eco/views/pme_tile.lef"
gds = "build/pme_tile_eco/pme_tile.gds"
lib = { slow = "build/pme_tile_eco/views/pme_tile_slow.lib", fast = "build/pme_tile_eco/views/pme_tile_fast.lib", typical = "build/pme_tile_eco/views/pme_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and releases through its own domain's reset synchronizer"

# Scan ports in func keep the budgets of the other ports of their clock:
# chain 15 those of the register port, the core chains those of the streams.
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.424]

# Coverage
[[coverage.exclude]]
module = "window_loader"
text = ["end else if (field_pop) begin"]
reason = "the record registers are clocked through u_record_gate, whose enable is field_pop || issue_late, so at a record clock edge with scan_en low one of the two arms above always runs and the implicit else never does"
