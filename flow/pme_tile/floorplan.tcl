# pme_tile floorplan, scan flops and power grid
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/common/reports.tcl

read_views $corners $macro_views
read_verilog $results/1_synth.v
link_design $design
read_constraints

# Die
# The core is sized from the synthesized area with every plain flop counted as
# its scan twin, because the swap comes after the floorplan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set side [expr {sqrt($cell_area * $growth / $utilization)}]
set core_width [expr {ceil($side / 0.054) * 0.054}]
set core_height [expr {ceil($side / 0.27) * 0.27}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: %.1f um2 of cells with scan, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# Pins
# Every pin is on the south edge, which faces the spine, and core_clk is in
# its middle.
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
set_io_pin_constraint -direction input -region bottom:*
set_io_pin_constraint -direction output -region bottom:*
place_pins -hor_layers M4 -ver_layers {M3 M5}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source $root/flow/common/scan_swap.tcl
source [file join [file dirname [info script]] pdn.tcl]

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
report_stage 2_floorplan 0
