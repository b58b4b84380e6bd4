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
# Both levels are over the floor before any swap, so by default the passes
# go on while cells with slack beyond their reserve are left.
set rvt_goal 1.0
if {[info exists ::env(ECO_RVT_GOAL)]} {
    set rvt_goal $::env(ECO_RVT_GOAL)
}

# Path classes and their setup reserves at SS (ps)
# A path belongs to the first class that it starts or ends at. The reserve
# is the slack that the class keeps after the ECO, or the frozen slack where
# that was less. A cell takes the largest reserve of the classes whose
# fan-in or fan-out cone holds it, and keep leaves a class's cells as they
# are. The reserves are the largest shortfall of sign-off against the flow's
# own timing in each class of the frozen top of run 16 (tile 29.0 ps, loop
# 8.7, SRAM 7.2, other 8.3) and tile of run 15 (0.2), plus 10 ps for the
# fresh extraction, rounded up to 5 ps. The two error classes hold the paths
# that the metal-only ERROR_LINE change touches, which metal cannot speed up
# later. Their reserves are what the trial mapping of that change added at
# SS: up to 83 ps on the read data paths through the join after the read
# mux, and 34 ps on the register port's write strobe, whose clear decode the
# change taps, with 20 ps more for sign-off's reading. The port paths keep 40
# ps, since sign-off read scan_in[9] to its head stage 14.5 ps worse than the
# flow, and with 20 ps that path came out of the ECO at +11.4 ps. The SRAM
# paths keep 30 ps, since sign-off, which has only typical views of the
# SRAMs, read the write data into the reference line SRAMs 4.7 ps worse than
# the flow and left +17.0 ps with 20.
if {$design eq "pme_top"} {
    set path_classes {
        tile {get_cells -filter "ref_name == pme_tile" *}
        sram {get_cells -filter "ref_name =~ fakeram*" *}
        ports {concat [all_inputs -no_clocks] [all_outputs]}
        error_read {get_cells -filter is_sequential u_csr.read_data*}
        error_line {get_cells -filter is_sequential {u_csr.line_error_flag* u_stream_in.row*
            u_stream_in.line_error* u_csr.u_request_sync.stage2* u_csr.hold_*}}
        loop {get_cells -filter is_sequential {u_hyp_gen.* u_min12.*}}
    }
    set reserves {tile 40 ports 40 sram 30 error_read 90 error_line 60 loop 20 other 20}
} else {
    # The top times the tile by its views, whose arcs follow the port paths
    # and not their slack against the tile's own budgets, so the cells of
    # those paths keep their masters.
    set path_classes {
        ports {concat [all_inputs] [all_outputs]}
        lanes {get_cells -filter is_sequential g_lane*}
    }
    set reserves {ports keep lanes 10 other 10}
}

# Swap rules
# A candidate needs its reserve plus swap_step of setup slack on every pin,
# which leaves room for the swaps on the same path. Hold at either corner
# may not fall below min(frozen, hold_floor).
set swap_step 20.0
set hold_floor 5.0
set pass_share 0.05
set max_passes 20

# Spare cells keep their LVT masters, since a metal-only change can never
# swap them afterwards.
set spare_cells {spare_*}
