# Parasitics of the metal ECO top from its spliced DEF, or with MECO_DEF of
# the base from its DEF, by OpenROAD's extraction, which sign-off runs
# The router's own extraction of the same DEF, with the same rules and cut
# resistances, reads 6.0% more capacitance over all nets (11% on the median
# net) than OpenROAD's, and on run 55's ECO top that moved the change's
# worst paths by up to 5 ps against sign-off. Timed with these parasitics,
# the stage reads those paths within 0.5 ps of sign-off.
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

# The technology LEF gives the cut layers no resistance; the platform's RC
# settings give them the resistance that sign-off's extraction sets.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $folder/6_final.spef
