# Database and netlist from a DEF: the metal ECO's spliced DEF, or with
# MECO_DEF the base's, which the timing step compares against. extract.tcl
# gives the parasitics of the same DEF.
source [file join [file dirname [info script]] .. pme_top setup.tcl]
source $root/flow/meco/setup.tcl

set def $results/6_final.def
set folder $results
if {[info exists ::env(MECO_DEF)]} {
    set def $::env(MECO_DEF)
    set folder $results/base
}
file mkdir $folder

read_views {{slow SS}} $macro_views
read_def $def
write_verilog $folder/6_final.v
write_db $folder/6_final.odb
