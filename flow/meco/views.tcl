# Views of the metal ECO top for the corner of VIEW_CORNER, one corner a
# session as for the other levels
source [file join [file dirname [info script]] .. pme_top setup.tcl]
source $root/flow/meco/setup.tcl

set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set ::env(VIEW_WITHOUT_DRIVERS) 1
read_views [list [list $corner $tag]] $macro_views
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_constraints

file mkdir $results/views
write_timing_model -corner $corner -library_name ${design}_$corner $results/views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
}
