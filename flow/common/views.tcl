# Views of the level that LEVEL names, for the corner of VIEW_CORNER (slow,
# typical or fast) and the stage of VIEW_STAGE (3_place, or 6_final with its
# parasitics)
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]

# A session holds one corner only, because with several loaded every model
# takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set tag [dict get {slow SS typical TT fast FF} $corner]
set ::env(VIEW_WITHOUT_DRIVERS) 1
read_views [list [list $corner $tag]] $macro_views
read_db $results/$stage.odb
if {$stage eq "6_final"} {
    read_spef $results/6_final.spef
    set ::clock_tree_built 1
    set folder $results/views
} else {
    set folder $results/views_place
}
read_constraints
if {$stage ne "6_final"} {
    estimate_parasitics -placement
}

file mkdir $folder
write_timing_model -corner $corner -library_name ${design}_$corner $folder/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
