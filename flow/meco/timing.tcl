# Timing of the metal ECO top in one mode at one corner: MECO_STAGE (meco,
# base or flow), TIMING_MODE (func or shift) and TIMING_CORNER (slow or fast).
#   meco  the ECO top from its spliced DEF, with extract.tcl's parasitics
#   base  the leakage ECO top from its DEF in the same way, which the change
#         is judged against
#   flow  the leakage ECO top's own database and parasitics, as the leakage
#         ECO left them (build/pme_top_meco/flow holds links to them)
# The ECO stages share level_timing.tcl for the figures. This adds the paths
# through the touched nets, each ERROR_LINE bit through its join, and every
# endpoint's worst slack, which compare_timing.py sets beside sign-off's.
source [file join [file dirname [info script]] .. pme_top setup.tcl]
source $root/flow/meco/setup.tcl

set stage $::env(MECO_STAGE)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set folder [dict get [list meco $results base $results/base flow $results/flow] $stage]
set layout [dict get [list meco $results/6_final.def base $base/6_final.def flow $folder/6_final.odb] $stage]
source $root/flow/common/level_timing.tcl

proc worst {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return "none"
    }
    format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

# Touched paths
# Those through a frozen net that the change loads or cuts. The ECO's new
# nets are on no base path.
set names {}
foreach name [split [read [open $results/touched_nets.txt]] \n] {
    if {$name ne "" && [llength [get_nets -quiet $name]]} {
        lappend names $name
    }
}
if {![llength $names]} {
    error "timing: no touched net of $results/touched_nets.txt is in the $stage database"
}
set nets [get_nets $names]
set read_pins [get_pins {u_csr.read_data*/D}]

set lines [list \
    "touched $stage $mode $tag: through the touched nets setup [worst max -through $nets] ps, hold [worst min -through $nets] ps" \
    "touched $stage $mode $tag: into the read data registers setup [worst max -to $read_pins] ps, hold [worst min -to $read_pins] ps"]

# Each ERROR_LINE bit through its frozen read mux, which the join follows
foreach line [split [read [open $results/frozen_nets.txt]] \n] {
    lassign $line kind port net register
    if {$kind eq "join"} {
        set pin [get_pins [string map {\\ {}} $register]/D]
        lappend lines "join $stage $mode $tag: $port setup [worst max -through [get_nets $net] -to $pin] ps"
    }
}

set report $results/timing_${stage}_${mode}_$tag.rpt
set file [open $report a]
puts $file [join $lines \n]
close $file
puts [join [lrange $lines 0 1] \n]
report_checks -path_delay max -through $nets -format full_clock_expanded >> $report
report_checks -path_delay min -through $nets >> $report

# Every endpoint's worst slack, and the endpoints of the paths through the
# touched nets, in ps: side, slack, endpoint, startpoint, touched (0 or 1)
proc path_ends {side args} {
    find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint {*}$args
}
set file [open $results/endpoints_${stage}_${mode}_$tag.tsv w]
foreach side {max min} {
    set touched [dict create]
    foreach path [path_ends $side -through $nets] {
        dict set touched [get_full_name [get_property $path endpoint]] 1
    }
    foreach path [path_ends $side] {
        set end [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        puts $file [format "%s\t%.2f\t%s\t%s\t%d" $side [get_property $path slack] $end $start \
            [dict exists $touched $end]]
    }
}
close $file
