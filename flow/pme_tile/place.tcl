# pme_tile placement
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/common/reports.tcl

open_stage $results/2_floorplan.odb

# Port buffers
buffer_ports -inputs -outputs

# Global placement
global_placement -timing_driven -density $place_density
source $root/flow/common/scan_stitch.tcl

# Repair and legalize
estimate_parasitics -placement
repair_design_free
detailed_placement
check_placement

write_db $results/3_place.odb
write_def $results/3_place.def
estimate_parasitics -placement
report_stage 3_place
