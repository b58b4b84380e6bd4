# Global and detailed routing of the level that LEVEL names
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source $root/flow/common/reports.tcl

open_stage $results/4_cts.odb propagated
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route, with repair on its wires
global_route -congestion_iterations 50 -congestion_report_file $results/5_route_congestion.rpt
estimate_parasitics -global_routing
repair_design_free
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_iterations 50 -congestion_report_file $results/5_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_grt
hook post_global_route

# Detailed route
detailed_route -output_drc $results/5_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_end_iter $route_iterations -verbose 1
hook post_detailed_route

write_db $results/5_route.odb
write_def $results/5_route.def
