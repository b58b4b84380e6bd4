# Clock tree, hold and setup repair of the level that LEVEL names
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source $root/flow/common/reports.tcl

open_stage $results/3_place.odb
hook pre_cts

# Macros clocked early
# Each is clocked through a clock gate of its own. The gate's clock input
# leaves the net before the tree is built and joins the tree afterwards, at a
# net that arrives earlier than the flops.
source $root/flow/common/macro_gates.tcl
set block [ord::get_db_block]
set early_gates {}
foreach inst [early_macros] {
    set gate [macro_gate $inst]
    set input [$gate findITerm CLK]
    dict set early_gates $gate [list $inst [[$input getNet] getName]]
    $input disconnect
}

if {[info exists cts_gate_span]} {
    source $root/flow/common/gate_split.tcl
}

# Clock tree
# Clock wires are estimated on M5, where the tree mostly runs, in place of the
# platform's average of all layers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter
hook post_cts
if {[dict size $early_gates]} {
    source $root/flow/common/early_macros.tcl
}
if {[info exists cts_port_margin]} {
    source $root/flow/common/port_clocks.tcl
}

# Constraints with the tree built
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

# Repair
estimate_parasitics -placement
if {[info exists scan_restitch] && $scan_restitch} {
    source [file join [file dirname [info script]] scan_restitch.tcl]
    estimate_parasitics -placement
}
repair_design_free
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement

write_db $results/4_cts.odb
write_def $results/4_cts.def
estimate_parasitics -placement
report_stage 4_cts
report_clocks 4_cts
if {[dict size $early_gates]} {
    report_macro_gates 4_cts
}
