# pme_top power grid: rails, M5 straps, M8 and M9 mesh, macro grids
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# M8 pitch
# Sign-off feeds each tile at the middle of its M5 straps, so a VSS and a VDD
# M8 strap run just below and above the centre line of both tile rows. The
# straps are 0.6 um wide because the M6 pad of a via stack is as tall as the
# M8 strap it lands on, and M6 may be at most 640 nm tall. 24 steps between
# the rows (9.056 um) is the count near 9 um at which no stack lands part way
# on the end of a tile or SRAM strap, where its V7 cuts would stick out of
# the M7 pad.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tile_rows {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "pme_tile"} {
        set box [$inst getBBox]
        lappend tile_rows [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
}
set tile_rows [lsort -real -unique $tile_rows]
set m8_width 0.6
set m8_spacing 1.0
set m8_steps 24
set m8_pitch [expr {round(([lindex $tile_rows end] - [lindex $tile_rows 0]) / $m8_steps * $dbu) / double($dbu)}]
set core_y [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($dbu)}]
set m8_first [expr {[lindex $tile_rows 0] - $m8_spacing / 2 - $m8_width - $core_y}]
set m8_offset [expr {$m8_first - floor($m8_first / $m8_pitch) * $m8_pitch}]
puts [format "pdn: M8 pitch %.3f um, offset %.3f um, tile rows at %s um" $m8_pitch $m8_offset $tile_rows]

# Core grid
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 8.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Stacked vias through V6 need a wider cut pitch than pdngen picks.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles
# Via stacks join the tiles' M5 straps to the M8 straps above them.
define_pdn_grid -name tiles -macro -cells pme_tile -halo 1.0
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078

# SRAMs
# M5 straps over each SRAM cross its M4 supply pins and reach up to M8.
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeram7_256x256} -halo 1.0
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.078

pdngen
