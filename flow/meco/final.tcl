# Database and netlist of the final DEF (setup.tcl); extract.tcl gives its
# parasitics
source [file join [file dirname [info script]] .. pme_top setup.tcl]
source $root/flow/meco/setup.tcl

file mkdir $final_folder

read_views {{slow SS}} $macro_views
read_def $final_def
write_verilog $final_folder/6_final.v
write_db $final_folder/6_final.odb
