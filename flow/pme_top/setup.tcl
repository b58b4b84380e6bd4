# pme_top settings, by stage
source [file join [file dirname [info script]] .. common platform.tcl]

set design pme_top
set results $root/build/pme_top
set sdc $root/constraints/pme_top.sdc
set corners {{slow SS} {fast FF}}
# scan_en and test_mode keep their func values. test_mode left free makes
# recovery paths that no mode has. scan_en left free makes about 520 shift
# paths fail at the func period, which shift runs at 10 ns. Its buffer tree
# and the hold of the shift paths are closed in shift mode instead.
set repair_free_ports {scan_en test_mode}
set free_test_ports {}

# Macro views
# The SRAMs have one typical view for every corner. The tile's views are
# written from its placed database, one corner a session.
set sram_lib_dir $platform/lib/NLDM
set tile_views $root/build/pme_tile/views
set macro_views [dict create]
foreach sram {fakeram_256x64 fakeram7_256x256} {
    dict set macro_views $sram [dict create lef $platform/lef/$sram.lef \
        SS $sram_lib_dir/$sram.lib TT $sram_lib_dir/$sram.lib FF $sram_lib_dir/$sram.lib]
}
dict set macro_views pme_tile [dict create lef $tile_views/pme_tile.lef \
    SS $tile_views/pme_tile_slow.lib TT $tile_views/pme_tile_typical.lib FF $tile_views/pme_tile_fast.lib]

# Floorplan
# Two rows of six tiles with 8 um channels, and the spine between them. The
# spine holds two rows of line SRAMs (42 um high each) with 2 um to the
# channels and a 30 um logic strip between them: 2 + 42 + 30 + 42 + 2 = 118 um.
set edge_margin 2.0
set channel 8.0
set spine_height 118.0
set sram_clearance 2.0
# Pin channels in front of the SRAMs' pin edges
set pin_channel 6.0
# Channels between the loop and the pin edges of the row stores beside it
set store_channel 6.0
# Width at the west end for the stream, field and register port logic
set west_logic 62.0
set macro_halo 2.0
set routing_layers M2-M7
set tap_distance 25

# Global-route cut west of the spine centre
set cut_offset 10.0

# Global-route check of the placed top
# The check fails on any overflow and lists the fullest gcells of each layer.
set route_check_worst 5

# Placement
set place_density 0.55

# Spare cells
# A group holds the cells below, all LVT, and one tie cell. Unit groups sit
# among the registers of u_stream_in and u_csr that the register port change
# reads or loads (spare_units), as many as that change needs: twice each type
# that its trial mapping takes, and at least 64 flops. Pitch groups cover the
# rest of the spine.
set spare_group {
    flop SDFHx1_ASAP7_75t_L 2
    nand2 NAND2x1_ASAP7_75t_L 4
    nor2 NOR2x1_ASAP7_75t_L 2
    inv INVx1_ASAP7_75t_L 2
    ao22 AO22x1_ASAP7_75t_L 2
    oai21 OAI21x1_ASAP7_75t_L 2
    xor2 XOR2x1_ASAP7_75t_L 1
    buf BUFx2_ASAP7_75t_L 1
    delay HB1xp67_ASAP7_75t_L 1
}
set spare_units {u_stream_in.row* u_stream_in.line_error* u_stream_in.write* u_csr.read_data*
    u_csr.line_error* u_csr.hold_*}
# The trial mapping of the change took 43 inverters, the scarcest type at two
# a group, so 48 groups leave twice each type with some room.
set spare_unit_groups 48
set spare_unit_pitch 10
set spare_pitch 60
set spare_clearance 4
# Unit groups among the read data registers at the west edge pushed the
# stream and field port logic out, and the port input paths lost 25 ps.
set spare_port_clearance 20
# Groups stand only where placed cells take less than this share of the
# 10 x 10 um round them
set spare_crowding 0.6

# Clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
# The tree builder holds back about 70 ps of its skew limit for what
# legalizing and routing add. At 30 ps that reserve took the whole limit, which
# then bound nothing, and the tree spent up to 100 ps of skew on purpose
# between neighbouring branches, the stream input registers among them. At 80
# ps the limit binds and leaves no skew on purpose.
set cts_max_skew 80
set cts_cluster_size 20
set cts_cluster_diameter 40
set hold_margin 5
# From the clock tree on, hold repair may use the delay cells, in place of
# strings of BUFx2 and BUFx4 cells
set hold_cells {*/HB*xp67_ASAP7_75t_*}
# Clock gates whose registers spread over more than 120 um of the spine get a
# copy for each 120 um (window loader step and record gates, register port
# active gate and others).
set cts_gate_span 120
# The SRAMs are clocked 60 ps ahead of the flops, which their read paths
# allow, for the 50 ps of hold that their inputs ask (design review R12).
# Each SRAM is clocked through a gate of its own beside its clock pin, and
# the gate's clock input joins the tree earlier by the delay of the gate and
# its buffer.
set cts_early_macros {fakeram_256x64 fakeram7_256x256}
set cts_macro_clock_pin clk
set cts_macro_advance 60
set cts_macro_window 30
# The sign-off holds clock pins to 60 ps of slew at TT, and the flow measures
# at SS. An ICGx1 on a 25 fF SRAM pin gave about 290 ps there, so each gate
# drives its SRAM through a buffer, which gives about 27 ps.
set cts_macro_slew 60
set cts_macro_buffer BUFx12f_ASAP7_75t_L
set cts_macro_radius 80
# Gates whose SRAM misses the window are joined again, four times at most,
# and an early one with no net in its window gets a buffer in front, about
# 28 ps at SS.
set cts_macro_passes 5
set cts_macro_pad BUFx2_ASAP7_75t_L
# Half the 47 ps that port registers may lie from their mean
set cts_port_margin 24
# The top's own flops are stitched again in the tree's order once it is built
set scan_restitch 1

# Routing
set signal_layers M2-M7
set clock_layers M2-M7
set layer_adjustments {M2 0.3 M3 0.2 M4 0.2 M5 0.1 M6 0.1 M7 0.1}
set route_iterations 64
set route_shift_hold 1
set route_shift_hold_cell HB1xp67_ASAP7_75t_R

# Fill
set fill_cells [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
