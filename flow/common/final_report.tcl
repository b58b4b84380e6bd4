# Final reports of the level that LEVEL names, on its extracted parasitics
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source $root/flow/common/reports.tcl
source $root/flow/common/macro_gates.tcl

open_stage $results/6_final.odb propagated $results/6_final.spef
report_stage 6_final
report_clocks 6_final
report_histogram 6_final
if {[llength $cts_early_macros]} {
    report_macro_gates 6_final
}
