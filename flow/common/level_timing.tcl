# Timing of one level in one mode at one corner, shared by the ECO stages:
# the caller sets folder (its parasitics), layout (a database or a DEF),
# stage, mode, corner, tag, macro_views and results (the report's folder)
read_views [list [list $corner $tag]] $macro_views
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}
read_spef $folder/6_final.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc
set_propagated_clock [all_clocks]

source $platform/setRC.tcl

# Figures
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set passed [expr {$setup >= 0 && $hold >= 0 && $slew == 0 && $capacitance == 0}]
set line [format "%s %s %s %s: setup %.1f ps (tns %.1f), hold %.1f ps, slew %d, capacitance %d" \
    [expr {$passed ? "PASS" : "FAIL"}] $stage $mode $tag $setup $tns $hold $slew $capacitance]
puts $line
set file [open $results/timing_${stage}_${mode}_$tag.rpt w]
puts $file $line
close $file
report_power -corner $corner >> $results/timing_${stage}_${mode}_$tag.rpt
report_checks -path_delay max -group_path_count 3 >> $results/timing_${stage}_${mode}_$tag.rpt
report_checks -path_delay min -group_path_count 3 >> $results/timing_${stage}_${mode}_$tag.rpt
