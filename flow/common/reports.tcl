# Figures of a stage, written to results/STAGE.rpt
# Placed setup must come within 5% of the 943 ps period.
set wns_target -47.0

# Cells are counted without taps and endcaps, and timing is left out before
# placement, where it would mean little.
proc report_stage {stage {timing 1}} {
    set cells 0
    set registers 0
    set clock_gates 0
    set slvt 0
    set ties 0
    set macros 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            incr macros
            continue
        }
        if {[string match CORE_WELLTAP* [$master getType]]} {
            continue
        }
        incr cells
        if {[string match *_SL $name]} {
            incr slvt
        }
        if {[regexp {^(DFF|SDF)} $name]} {
            incr registers
        }
        if {[string match ICG* $name]} {
            incr clock_gates
        }
        if {[string match TIE* $name]} {
            incr ties
        }
    }

    set lines [list "stage $stage" \
        [format "cells %d, registers %d, clock gates %d, ties %d, macros %d" \
            $cells $registers $clock_gates $ties $macros] \
        [format "slvt %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / max(1, $cells)}]]]
    if {$timing} {
        set wns [expr {min(0.0, [sta::worst_slack -max -corner slow])}]
        lappend lines \
            [format "setup wns %.1f ps, tns %.1f ps at SS (target %.0f ps: %s)" $wns \
                [sta::total_negative_slack -max -corner slow] $::wns_target \
                [expr {$wns >= $::wns_target ? "met" : "missed"}]] \
            [format "setup worst slack %.1f ps at SS" [sta::worst_slack -max -corner slow]] \
            [format "hold worst slack %.1f ps at SS, %.1f ps at FF" \
                [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
    }
    set file [open $::results/$stage.rpt w]
    foreach line $lines {
        puts $line
        puts $file $line
    }
    close $file

    if {$timing} {
        report_design_area >> $::results/$stage.rpt
        report_checks -path_delay max -corner slow -group_path_count 5 >> $::results/$stage.rpt
        report_checks -path_delay min -corner fast -group_path_count 5 >> $::results/$stage.rpt
    }
}
