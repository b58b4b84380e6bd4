# Timing of the base or the metal ECO in one mode at one corner, as sign-off
# reads it: MECO_STAGE (base or meco), TIMING_MODE (func or shift) and
# TIMING_CORNER (slow or fast). Both come from their DEF with a fresh
# extraction (final.tcl), since the DEF alone moves the base's slack by a
# few picoseconds against its own database.
source [file join [file dirname [info script]] .. pme_top setup.tcl]
source $root/flow/meco/setup.tcl

set stage $::env(MECO_STAGE)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set folder [dict get [list base $results/base meco $results] $stage]

read_views [list [list $corner $tag]] $macro_views
read_db $folder/6_final.odb
read_spef $folder/6_final.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

proc worst {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return "none"
    }
    format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

# Touched paths
# Those through a frozen net that the change loads or cuts, and into the
# read data registers. The ECO's new nets are on no base path.
set names {}
foreach name [split [read [open $results/touched_nets.txt]] \n] {
    if {$name ne "" && [llength [get_nets -quiet $name]]} {
        lappend names $name
    }
}
set nets [get_nets $names]
set read_pins [get_pins {u_csr.read_data*/D}]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set passed [expr {$setup >= 0 && $hold >= 0 && $slew == 0 && $capacitance == 0}]
set lines [list \
    [format "%s %s %s %s: setup %.1f ps (tns %.1f), hold %.1f ps, slew %d, capacitance %d" \
        [expr {$passed ? "PASS" : "FAIL"}] $stage $mode $tag $setup [sta::total_negative_slack -max] \
        $hold $slew $capacitance] \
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
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join [lrange $lines 0 2] \n]
report_checks -path_delay max -through $nets -format full_clock_expanded >> $report
report_checks -path_delay min -through $nets >> $report
report_checks -path_delay max -group_path_count 3 >> $report
report_checks -path_delay min -group_path_count 3 >> $report
