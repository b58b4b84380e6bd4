# Netlist and placement-estimated SPEF of a placed level, for trials of flat timing
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]

read_views {{slow SS}} $macro_views
read_db $::env(DATABASE)
read_constraints

write_verilog $::env(NETLIST)
estimate_parasitics -placement -spef_file $::env(SPEF)
