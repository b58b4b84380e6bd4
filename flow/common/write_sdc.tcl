# Constraints of the level that LEVEL names in the mode of SDC_MODE, as the
# final layout reads them, written out for chip integration; with ECO set,
# those of the level's ECO database, and with MECO those of the metal ECO top
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
if {[info exists ::env(ECO)]} {
    source $root/flow/eco/setup.tcl
}
if {[info exists ::env(MECO)]} {
    source $root/flow/meco/setup.tcl
}

read_views $corners $macro_views
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
read_sdc $sdc
set_propagated_clock [all_clocks]
file mkdir $results/handoff
write_sdc $results/handoff/${design}_$::env(SDC_MODE).sdc
