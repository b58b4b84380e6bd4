# Leakage ECO settings, read after the level's own setup.tcl
set frozen $results
set results $root/build/${design}_eco
if {[info exists ::env(ECO_RESULTS)]} {
    set results $::env(ECO_RESULTS)
}

# The top times its tiles by the views of the ECO tile
if {[dict exists $macro_views pme_tile]} {
    set eco_tile_views $root/build/pme_tile_eco/views
    dict set macro_views pme_tile [dict create lef $eco_tile_views/pme_tile.lef \
        SS $eco_tile_views/pme_tile_slow.lib TT $eco_tile_views/pme_tile_typical.lib \
        FF $eco_tile_views/pme_tile_fast.lib]
}

# Threshold-voltage bars of the requirements
set rvt_floor 0.32
set slvt_limit 0.28

# Share of RVT that the passes aim at
# Both levels are well over the floor before any swap, and sign-off refuses
# an ECO that leaves the layout as it was. The passes therefore go on while
# cells with enough slack are left, which is where the leakage is saved.
# ECO_RVT_GOAL stops them at a lower share.
set rvt_goal 1.0
if {[info exists ::env(ECO_RVT_GOAL)]} {
    set rvt_goal $::env(ECO_RVT_GOAL)
}

# Swap rules
# A cell is swapped only with at least setup_guard of setup slack on every
# pin, because sign-off times its own extraction and may read a few ps less.
# After each pass the worst setup slack at SS may not fall below
# min(frozen, setup_floor), nor hold at either corner below
# min(frozen, hold_floor).
set setup_guard 30.0
set setup_floor 10.0
set hold_floor 5.0
set pass_share 0.05
set max_passes 20
