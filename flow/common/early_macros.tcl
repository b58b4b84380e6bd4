# Macros clocked early, after the tree is built
# Each clock pin of early_pins joins the tree net nearest to it, among those
# that the tree builder named after the pin's own clock net, whose driver
# arrives at SS at least cts_macro_advance before the flops' mean arrival, and
# as late as that allows, so the macro's inputs need less hold padding and
# its read data gains that much time.
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]

set arrivals {}
foreach pin [get_pins -quiet -hierarchical */CLK] {
    if {[regexp {^(DFF|SDF)} [get_property [get_property $pin instance] ref_name]]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set latest [expr {$flop_mean - $cts_macro_advance}]

# Tree nets and their drivers' arrival and place
# Nets behind a clock gate are named after the gate's output and are left out.
set taps {}
set roots [lsort -unique [dict values $early_pins]]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set root ""
    foreach name $roots {
        if {[string match clknet_*_$name [$net getName]]} {
            set root $name
        }
    }
    if {$root eq ""} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set arrival [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
    if {$arrival > $latest} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend taps [list $net $arrival $x $y $root]
}
if {![llength $taps]} {
    error "early macros: no tree net arrives before [format %.1f $latest] ps"
}

# The nearest nets win, so that the pin's own wire stays short: the search
# widens by 25 um at a time until a net of the pin's clock is found, and each
# net takes two macro pins at most.
set taken {}
dict for {pin root_name} $early_pins {
    lassign [[$pin getInst] getLocation] px py
    set best {}
    for {set radius 25} {$best eq "" && $radius <= 400} {incr radius 25} {
        foreach tap $taps {
            lassign $tap net arrival x y root
            set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
            if {$root ne $root_name || $distance > $radius || [dict exists $taken $net] && [dict get $taken $net] >= 2} {
                continue
            }
            if {$best eq "" || $arrival > [lindex $best 1]} {
                set best $tap
            }
        }
    }
    if {$best eq ""} {
        error "early macros: no net of $root_name near [[$pin getInst] getName]"
    }
    lassign $best net arrival
    dict incr taken $net
    $pin connect $net
    puts [format "early macros: %s on %s, driver at %.1f ps, flops' mean %.1f ps" \
        [[$pin getInst] getName] [$net getName] $arrival $flop_mean]
}
