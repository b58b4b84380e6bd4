include = "signoff/pme_tile.limits.toml"
name = "pme_tile-eco"
design = "designs/pme_tile.json"

# Leakage ECO of the routed tile: threshold-voltage swaps on the frozen
# database, which keep every footprint, so nothing is placed or routed again.
[files]
synth = "build/pme_tile/1_synth.v"
def = "build/pme_tile_eco/6_final.def"
gds = "build/pme_tile_eco/pme_tile.gds"

[frozen]
start = "build/pme_tile/6_final.def"
keep = ["logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4"]
reason = "a swap to the RVT twin is a resize of the same footprint and pins, and the clock network is left out of the swaps"

[[mode]]
name = "func"
sdc = ["constraints/pme_tile.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pme_tile.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched after placement"

# Port budgets of the tile, from the specification's tile ports section
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
