# pme_tile views for the top, for the corner of VIEW_CORNER (slow, typical or fast)
source [file join [file dirname [info script]] setup.tcl]

# A session holds one corner only, because with several loaded every model
# takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set ::env(VIEW_WITHOUT_DRIVERS) 1
read_views [list [list $corner $tag]]
read_db $results/3_place.odb
read_constraints
estimate_parasitics -placement

file mkdir $results/views
write_timing_model -corner $corner -library_name ${design}_$corner $results/views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
}
