# pme_tile settings, by stage
source [file join [file dirname [info script]] .. common platform.tcl]

set design pme_tile
set results $root/build/pme_tile
set sdc $root/constraints/pme_tile.sdc
set corners {{slow SS} {fast FF}}
set macro_views {}
set repair_free_ports {}
set free_test_ports {scan_en}

# Floorplan
# The core is sized for 54% utilization of the routed tile. Port buffers,
# repair, the clock tree and hold buffers add about 8% to the synthesized
# cells with their scan twins (3,568 um2 to 3,859 um2 without ties in the
# first routed tile).
set utilization 0.54
set growth 1.08
set core_margin 1.08
set tap_distance 25

# Placement
set place_density 0.66

# Clock tree
# A tile input is late by the tile's insertion delay at the top, so the tree
# is kept short: LVT buffers, clusters of about 20 flops.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 15
set cts_cluster_size 20
set cts_cluster_diameter 30
set hold_margin 5
set cts_early_macros {}

# Routing
set signal_layers M2-M5
set clock_layers M2-M5
set layer_adjustments {M2 0.3 M3 0.2 M4 0.2 M5 0.1}
set route_iterations 64

# Fill
set fill_cells [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
