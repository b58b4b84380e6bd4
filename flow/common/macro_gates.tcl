# Clock gates of the early macros
# Each macro of cts_early_macros is clocked through a clock gate of its own,
# with at most the clock buffers of the clock stage between the two. The gate
# is found from the macro's clock pin, and every net on the way must have
# that one load and no port, because the clock stage moves the whole chain
# ahead of the tree and would move any other load with it.
proc macro_gate {inst} {
    set load [$inst findITerm $::cts_macro_clock_pin]
    set name [$inst getName]/$::cts_macro_clock_pin
    for {set depth 0} {$depth < 4} {incr depth} {
        set net [$load getNet]
        if {$net eq "NULL"} {
            error "macro gates: $name is on no net"
        }
        set driver NULL
        set others {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm getId] != [$load getId]} {
                lappend others [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend others [$bterm getName]
        }
        if {$driver eq "NULL"} {
            error "macro gates: $name has no clock gate, [$net getName] has no driver"
        }
        set cell [$driver getInst]
        if {[llength $others]} {
            error "macro gates: [$cell getName] drives [join $others {, }] besides $name"
        }
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            return $cell
        }
        if {![string match BUF* $master]} {
            error "macro gates: $name has no clock gate, [$cell getName] ($master) drives it"
        }
        set load [$cell findITerm A]
    }
    error "macro gates: no clock gate within four cells of $name"
}

proc early_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::cts_early_macros} {
            lappend macros $inst
        }
    }
    return $macros
}

# Setup slack of each gate's enable at SS, written to results/STAGE_gates.rpt
# with the worst path of each
proc report_macro_gates {stage} {
    set lines {}
    set pins {}
    foreach inst [early_macros] {
        set gate [macro_gate $inst]
        set enable [get_pins [$gate getName]/ENA]
        set clock [get_pins [$inst getName]/$::cts_macro_clock_pin]
        set path [find_timing_paths -to $enable -path_delay max -corner slow]
        lappend pins $enable
        set slack [get_property $path slack]
        set line [format "%s: enable slack %.1f ps at SS from %s" [$inst getName] $slack \
            [get_full_name [get_property $path startpoint]]]
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            append line [format ", clock at the gate %.1f ps, at the macro %.1f ps" \
                [get_property [get_pins [$gate getName]/CLK] arrival_max_rise] [get_property $clock arrival_max_rise]]
        }
        lappend lines [list $slack $line]
    }
    set file [open $::results/${stage}_gates.rpt w]
    foreach line [lsort -real -index 0 $lines] {
        puts "macro gates: [lindex $line 1]"
        puts $file [lindex $line 1]
    }
    close $file
    if {[llength $pins]} {
        report_checks -to $pins -path_delay max -corner slow -group_path_count [llength $pins] \
            -endpoint_path_count 1 >> $::results/${stage}_gates.rpt
    }
}
