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

# Hold of the shift paths
# The repair above times func, where scan_en keeps the scan inputs off. At
# the top a chain's first flop, fed from its scan_in port, missed hold in
# shift at FF by 0.2 ps in sign-off. Each shift endpoint under the hold
# margin at FF gets one delay cell in front of it. A hold repair in shift
# mode took 635 buffers for that one endpoint, to bring scan inputs with a
# few picoseconds of slack up to the margin as well.
if {[info exists route_shift_hold] && $route_shift_hold} {
    set ::env(SIGNOFF_MODE) shift
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    set shift_holds 0
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
            -group_path_count 1000 -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
        set pin [$inst findITerm [get_property $endpoint lib_pin_name]]
        set name shift_hold_[incr shift_holds]
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $route_shift_hold_cell] $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$cell findITerm A] connect [$pin getNet]
        $pin disconnect
        $pin connect $net
        [$cell findITerm Y] connect $net
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
        puts [format "shift hold: %s at %.1f ps gets %s" [get_full_name $endpoint] [get_property $path slack] \
            $route_shift_hold_cell]
    }
    global_connect
    read_constraints
    estimate_parasitics -global_routing
}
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
