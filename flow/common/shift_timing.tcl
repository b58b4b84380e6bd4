# Shift-mode timing of the saved stage that LEVEL and STAGE name
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]

read_views $corners $macro_views
read_db $results/$::env(STAGE).odb

# After the clock tree the clocks propagate and the port budgets count from
# the mean arrival, and a routed stage brings its SPEF.
set stage $::env(STAGE)
set ::env(SIGNOFF_MODE) shift
if {![regexp {^[23]_} $stage]} {
    set ::clock_tree_built 1
}
read_sdc $sdc
if {![regexp {^[23]_} $stage]} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
if {[file exists $results/$stage.spef]} {
    read_spef $results/$stage.spef
} else {
    estimate_parasitics -placement
}

set scan_inputs [concat [get_pins -hierarchical */SI] [get_pins -quiet */scan_in*]]
set file $results/$::env(STAGE)_shift.rpt
set report [open $file w]
foreach corner {slow fast} {
    set line [format "shift at %s: setup worst slack %.1f ps, hold worst slack %.1f ps, %d scan inputs" $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] [llength $scan_inputs]]
    puts $line
    puts $report $line
}
close $report

# Worst paths: of all, into a scan input and out of a chain
report_checks -path_delay max -corner slow >> $file
report_checks -path_delay min -corner fast >> $file
report_checks -path_delay max -corner slow -to $scan_inputs >> $file
report_checks -path_delay min -corner fast -to $scan_inputs >> $file
set tile_inputs [get_pins -quiet */scan_in*]
if {[llength $tile_inputs]} {
    report_checks -path_delay min -corner fast -to $tile_inputs >> $file
}
report_checks -path_delay max -corner slow -to [get_ports scan_out*] >> $file
report_checks -path_delay min -corner fast -to [get_ports scan_out*] >> $file
