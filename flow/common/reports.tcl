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
        if {[string match CORE_WELLTAP* [$master getType]] || [string match CORE_SPACER* [$master getType]]} {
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

# Clock arrival at the port registers, written to results/STAGE_clocks.rpt
# Port registers are those that an input reaches or that drive an output,
# scan and test ports aside. Clock gates count only among port registers. Late arrivals are the slow corner's, early ones
# the fast corner's, both from the clock source with the tree propagated.
proc report_clocks {stage} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![regexp {^(scan_en|test_mode|scan_in)} [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![regexp {^scan_out} [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set registers {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        dict set registers [get_name [get_property $pin instance]] 1
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        if {[get_property $pin is_port]} {
            continue
        }
        dict set registers [get_name [get_property $pin instance]] 1
    }

    set lines [list "stage $stage"]
    foreach {group names} [list "port registers" [dict keys $registers] "all flops" {}] {
        if {$group eq "all flops"} {
            set pins {}
            foreach pin [get_pins -quiet -hierarchical */CLK] {
                if {[regexp {^(DFF|SDF)} [get_property [get_property $pin instance] ref_name]]} {
                    lappend pins $pin
                }
            }
        } else {
            set pins {}
            foreach name $names {
                set clock_pin [get_pins -quiet $name/CLK]
                if {[llength $clock_pin]} {
                    lappend pins $clock_pin
                }
            }
        }
        if {![llength $pins]} {
            error "report_clocks: no $group found"
        }
        set late {}
        set early {}
        foreach pin $pins {
            lappend late [get_property $pin arrival_max_rise]
            lappend early [get_property $pin arrival_min_rise]
        }
        set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
        lappend lines [format "%s: %d, late arrival at SS %.1f to %.1f ps (mean %.1f, skew %.1f), early at FF %.1f to %.1f ps (skew %.1f)" \
            $group [llength $pins] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $late_mean \
            [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
            [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]
    }
    set file [open $::results/${stage}_clocks.rpt w]
    foreach line $lines {
        puts $line
        puts $file $line
    }
    close $file
}

# Setup slack of every endpoint at SS in 20 ps bins, written to
# results/STAGE_histogram.rpt
proc report_histogram {stage} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1]
    set bins {}
    foreach path $paths {
        set bin [expr {int(floor([get_property $path slack] / 20.0)) * 20}]
        dict incr bins $bin
    }
    set file [open $::results/${stage}_histogram.rpt w]
    puts $file "setup slack at SS, endpoints by 20 ps bin, stage $stage"
    foreach bin [lsort -integer [dict keys $bins]] {
        puts $file [format "%5d to %5d ps  %6d" $bin [expr {$bin + 20}] [dict get $bins $bin]]
    }
    puts $file [format "endpoints %d" [llength $paths]]
    close $file
}
