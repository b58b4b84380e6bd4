# pme_tile settings, by stage
source [file join [file dirname [info script]] .. common platform.tcl]

set design pme_tile
set results $root/build/pme_tile
set sdc $root/constraints/pme_tile.sdc
set corners {{slow SS} {fast FF}}
set macro_views {}
set free_test_ports {scan_en}

# Floorplan
set utilization 0.54
set core_margin 1.08
set tap_distance 25

# Placement
set place_density 0.66
