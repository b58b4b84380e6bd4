# Fill, extraction and the final reports of the level that LEVEL names
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source $root/flow/common/reports.tcl

open_stage $results/5_route.odb propagated

# Fill
filler_placement $fill_cells
global_connect
check_placement

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# Parasitics
# One extraction serves both corners: the rules have a single set.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
