# Timing of a routed level in one mode at one corner, as sign-off reads it:
# LEVEL, ECO_STAGE (frozen or eco), TIMING_MODE (func or shift) and
# TIMING_CORNER (slow or fast)
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
set frozen_views $macro_views
source $root/flow/eco/setup.tcl

set stage $::env(ECO_STAGE)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set folder [dict get [list frozen $frozen eco $results] $stage]
set tag [dict get {slow SS fast FF} $corner]

# The frozen top keeps the frozen tile's views
if {$stage eq "frozen"} {
    set macro_views $frozen_views
}

set layout $folder/6_final.odb
source $root/flow/common/level_timing.tcl
