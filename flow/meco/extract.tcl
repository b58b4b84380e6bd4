# Parasitics of the final DEF (setup.tcl) by OpenROAD's extraction, which
# sign-off runs. The router's own extraction of the same DEF, with the same
# rules and cut resistances, reads 6.0% more capacitance over all nets (11%
# on the median net), which moved the change's worst paths by up to 5 ps
# against sign-off.
source [file join [file dirname [info script]] .. pme_top setup.tcl]
source $root/flow/meco/setup.tcl

file mkdir $final_folder

read_views {{slow SS}} $macro_views
read_def $final_def

# The technology LEF gives the cut layers no resistance; the platform's RC
# settings give them the resistance that sign-off's extraction sets.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_folder/6_final.spef
