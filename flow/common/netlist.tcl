# Verilog netlist of the saved stage that LEVEL and STAGE name
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]

read_views $corners $macro_views
read_db $results/$::env(STAGE).odb
write_verilog $results/$::env(STAGE).v
