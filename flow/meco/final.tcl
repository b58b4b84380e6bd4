# Database, netlist and parasitics from a DEF: the metal ECO's spliced DEF,
# or with MECO_DEF the base's, which the timing step compares against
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

# The database is the make target, so it is written last, after an
# extraction that stops on any open or short.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/6_final.spef
write_verilog $folder/6_final.v
write_db $folder/6_final.odb
