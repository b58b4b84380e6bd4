# pme_top floorplan: tiles, SRAMs, pins, taps, scan flops and power grid
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/common/reports.tcl

read_views $corners $macro_views
read_verilog $results/1_synth.v
link_design $design
read_constraints

# Macros go on a grid that keeps their pins on the top's tracks and rows:
# 0.432 um in x (sites, M3 and M5), and in y 0.27 um (rows) for the tiles,
# whose pins are on vertical layers, and 2.16 um (rows and M4) for the SRAMs.
# Rounding up keeps every channel at least as wide as planned.
proc snap {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Die
lassign [master_size pme_tile] tile_width tile_height
set tile_pitch [snap [expr {$tile_width + $channel}] 0.432]
set south_y [snap $edge_margin 0.27]
set spine_bottom [expr {$south_y + $tile_height + $channel}]
set spine_top [expr {$spine_bottom + $spine_height}]
set north_y [snap [expr {$spine_top + $channel}] 0.27]
set die_width [snap [expr {2 * $edge_margin + 5 * $tile_pitch + $tile_width}] 0.054]
set die_height [snap [expr {$north_y + $tile_height + $edge_margin}] 0.27]
puts [format "floorplan: die %.3f x %.3f um, spine %.2f to %.2f um" $die_width $die_height $spine_bottom $spine_top]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0.54 0.54 [expr {$die_width - 0.54}] [expr {$die_height - 0.54}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

# Tiles
# North row u_tile_0 to u_tile_5 and south row u_tile_6 to u_tile_11, west
# to east. The south row is mirrored so that its pin edge faces the spine too.
proc tile {index} {
    get_full_name [get_cells -hierarchical -filter "ref_name == pme_tile" *u_tile_$index]
}
for {set column 0} {$column < 6} {incr column} {
    set x [snap [expr {$edge_margin + $column * $tile_pitch}] 0.432]
    place_macro -macro_name [tile $column] -location [list $x $north_y] -orientation R0
    place_macro -macro_name [tile [expr {$column + 6}]] -location [list $x $south_y] -orientation MX
}

# Line SRAMs
# Two rows of 13 from the west logic to the loop, around the logic strip.
# Their pins are on one long edge, so they stand in facing pairs (MY, then
# R0) around a shared pin channel that opens into the strip.
lassign [master_size fakeram_256x64] line_width line_height
set lines [lsort -dictionary [lmap inst [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *] {get_full_name $inst}]]
set line_x0 [snap $west_logic 0.432]
set rows [list [expr {$spine_top - $sram_clearance - $line_height}] [expr {$spine_bottom + $sram_clearance}]]
set index 0
foreach row_y $rows {
    set x $line_x0
    for {set slot 0} {$slot < 13} {incr slot} {
        if {$slot % 2 == 0 && $slot < 12} {
            set orientation MY
        } else {
            set orientation R0
            set x [expr {$x + $pin_channel}]
        }
        set x [snap $x 0.432]
        place_macro -macro_name [lindex $lines $index] -location [list $x [snap $row_y 2.16]] -orientation $orientation
        set x [expr {$x + $line_width}]
        incr index
    }
}
set line_east $x

# Row store SRAMs
# Each row store has 524 pins on its west edge (R0), all on M4 at a 0.144 um
# pitch, so the pins take every third M4 track over 75 um of its 84 um, with
# the read data in the lowest 37 um. M4 is the only layer the pins leave on,
# and it runs horizontally, so the stores stay upright: turned by 90 degrees
# their pins would sit on a horizontal edge that M4 cannot leave. Over a store
# only M5 to M7 are free, so its own pins and every net that passes it
# horizontally share M6, 1,312 tracks over its height (84 / 0.064 um), and
# the 17 um bands above and below it, about 620 tracks each on M4 and M6.
#
# In one row with every pin edge to the west, the last three stores' read
# data (3 x 256 nets) crossed the first store on M6 in its lowest 37 um,
# where M6 has 577 tracks. So the four stand in three groups instead, each
# pin edge facing open space:
#
#   line SRAMs | S0 > | loop | < S1 S2 > | channel | < S3 | die edge
#
# S0 stands against the line SRAMs with its pins east into the loop, S1 and
# S2 stand back to back with S1's pins west into the loop, and S2's pins and
# S3's face each other across a wider channel, with S3's back to the die's
# east edge. S0 and S2 are turned by 180 degrees, so their read data sits in
# the top 37 um and that of S1 and S3 in the lowest: the read buses of S2
# and S3, which cross S1 and S2 on M6, and those that enter the loop from
# each side, are at different heights. Only S2's and S3's nets pass over S1
# and S2: 2 x 202 own nets and 192 shared write data bits, under a third of
# the M6 tracks.
#
# A pin channel must let the pins turn onto vertical layers. M5 and M7 give
# 1 / 0.048 + 1 / 0.064 = 36.4 tracks per um, about 34.5 beside the grid's M5
# straps. If every one of the 394 wired pins of an edge turned up or down to
# a band, half of them, 197, would stand side by side at mid height, so one
# edge needs 197 / 34.5 = 5.7 um: the 6 um pin channel. The shared channel of
# S2 and S3 takes both edges, 11.4 um, and gets what is left east of the
# pair, about 17 um.
lassign [master_size fakeram7_256x256] store_width store_height
set stores [lsort -dictionary [lmap inst [get_cells -hierarchical -filter "ref_name == fakeram7_256x256" *] {get_full_name $inst}]]
set store_y [snap [expr {($spine_bottom + $spine_top - $store_height) / 2}] 2.16]
set loop_width 56.0
set s0_x [snap [expr {$line_east + $sram_clearance}] 0.432]
set s1_x [snap [expr {$s0_x + $store_width + 2 * $store_channel + $loop_width}] 0.432]
set s2_x [snap [expr {$s1_x + $store_width}] 0.432]
set s3_x [expr {floor(($die_width - $edge_margin - $store_width) / 0.432) * 0.432}]
puts [format "floorplan: loop %.2f to %.2f um, store channel %.2f to %.2f um" \
    [expr {$s0_x + $store_width}] $s1_x [expr {$s2_x + $store_width}] $s3_x]
foreach store $stores x [list $s0_x $s1_x $s2_x $s3_x] orientation {R180 R0 R180 R0} {
    place_macro -macro_name $store -location [list $x $store_y] -orientation $orientation
}

# Pins
# Every top port is on the west edge, on M4 and M6, beside the spine.
set pin_region left:[format %.2f-%.2f $spine_bottom $spine_top]
set_io_pin_constraint -direction input -region $pin_region
set_io_pin_constraint -direction output -region $pin_region
place_pins -hor_layers {M4 M6} -ver_layers M5

# Taps
# The halo drops the rows in the SRAM pin channels, which are left to routing.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [expr {$pin_channel / 2}] -halo_width_y $macro_halo

source $root/flow/common/scan_swap.tcl

source [file join [file dirname [info script]] pdn.tcl]

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
report_stage 2_floorplan 0
