# Macros clocked early, after the tree is built
# Each clock pin of early_pins gets a buffer of its own beside it, fed from a
# tree net of its clock whose driver arrives at SS within cts_macro_window
# below the flops' mean arrival less cts_macro_advance and the buffer's own
# delay. The macro's inputs then need less hold padding and its read data
# gains that much time, while the read data still reaches its registers after
# their hold edge. An SRAM clock pin is 25 fF, the load of about 50 flops, and
# hung straight on a leaf net it came 40 to 230 ps later than that net.
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]

set arrivals {}
foreach pin [get_pins -quiet -hierarchical */CLK] {
    if {[regexp {^(DFF|SDF)} [get_property [get_property $pin instance] ref_name]]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set flop_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set macro_target [expr {$flop_mean - $cts_macro_advance}]
set target [expr {$macro_target - $cts_macro_buffer_delay}]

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
    if {$arrival > $target} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend taps [list $net $arrival $x $y $root]
}
if {![llength $taps]} {
    error "early macros: no tree net arrives before [format %.1f $target] ps"
}

# Each pin takes the nearest net that arrives inside the window, or else the
# latest net within cts_macro_radius, and each net takes two macro pins at
# most. The earlier rule took the latest net in the smallest circle that held
# any net, which was often a trunk net 200 ps early, or a net hundreds of
# microns away that made the macro late.
set taken {}
set placed {}
dict for {pin root_name} $early_pins {
    lassign [[$pin getInst] getLocation] px py
    set best {}
    set latest {}
    for {set radius 20} {$best eq "" && $radius <= $cts_macro_radius} {incr radius 20} {
        foreach tap $taps {
            lassign $tap net arrival x y root
            set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
            if {$root ne $root_name || $distance > $radius
                    || [dict exists $taken $net] && [dict get $taken $net] >= 2} {
                continue
            }
            if {$latest eq "" || $arrival > [lindex $latest 1]} {
                set latest $tap
            }
            if {$arrival < $target - $cts_macro_window} {
                continue
            }
            if {$best eq "" || $distance < [lindex $best 5]} {
                set best [concat $tap $distance]
            }
        }
    }
    if {$best eq ""} {
        set best $latest
    }
    if {$best eq ""} {
        error "early macros: no net of $root_name within $cts_macro_radius um of [[$pin getInst] getName]"
    }
    lassign $best net arrival
    dict incr taken $net
    set inst [$pin getInst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_macro_buffer] [$inst getName]_clock_buffer]
    set macro_net [odb::dbNet_create $block [$inst getName]_clock]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $macro_net
    $pin connect $macro_net
    set box [$pin getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    lappend placed $pin
}
detailed_placement

# Arrival at the macros, with their own wires
estimate_parasitics -placement
foreach pin $placed {
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    puts [format "early macros: %s on %s at %.1f ps, target %.1f ps" $name [[$pin getNet] getName] \
        [get_property [get_pins $name] arrival_max_rise] $macro_target]
}
