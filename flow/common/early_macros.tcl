# Macros clocked early, after the tree is built
# The clock input of each gate of early_gates joins a tree net of its clock
# whose driver arrives at SS within cts_macro_window below the target: the
# flops' mean arrival less cts_macro_advance and less the delay from that net
# to the macro's clock pin. The macro's inputs then need less hold padding and
# its read data gains that much time, while the read data still reaches its
# registers after their hold edge. An SRAM clock pin is 25 fF, the load of
# about 50 flops, and hung straight on a leaf net it came 40 to 230 ps later
# than that net.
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

# Tree nets and their drivers' arrival and place
# Nets behind a clock gate are named after the gate's output and are left out.
set taps {}
set roots [lsort -unique [lmap entry [dict values $early_gates] {lindex $entry 1}]]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set net_root ""
    foreach name $roots {
        if {[string match clknet_*_$name [$net getName]]} {
            set net_root $name
        }
    }
    if {$net_root eq ""} {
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
    set output [$inst getName]/[[$driver getMTerm] getName]
    lassign [$inst getLocation] x y
    lappend taps [list $net [get_property [get_pins $output] arrival_max_rise] $x $y $net_root $output]
}

# Each gate takes the nearest net that arrives inside the window, or else the
# latest net before the target within cts_macro_radius, and each net takes two
# gates at most. An earlier rule took the latest net in the smallest circle
# that held any net, which was often a trunk net 200 ps early, or a net
# hundreds of microns away that made the macro late.
proc tree_tap {gate clock_root target} {
    global taps taken dbu cts_macro_radius cts_macro_window
    lassign [$gate getLocation] px py
    set best {}
    set latest {}
    for {set radius 20} {$best eq "" && $radius <= $cts_macro_radius} {incr radius 20} {
        foreach tap $taps {
            lassign $tap net arrival x y tap_root
            set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
            if {$tap_root ne $clock_root || $arrival > $target || $distance > $radius
                    || [dict exists $taken $net] && [dict get $taken $net] >= 2} {
                continue
            }
            if {$latest eq "" || $arrival > [lindex $latest 1]} {
                set latest $tap
            }
            if {$arrival < $target - $cts_macro_window} {
                continue
            }
            if {$best eq "" || $distance < [lindex $best end]} {
                set best [concat $tap $distance]
            }
        }
    }
    set inside [expr {$best ne ""}]
    if {!$inside} {
        set best $latest
    }
    if {$best eq ""} {
        error [format "early macros: no net of %s within %d um of %s arrives before %.1f ps" \
            $clock_root $cts_macro_radius [$gate getName] $target]
    }
    dict incr taken [lindex $best 0]
    return [list [lrange $best 0 5] $inside]
}

# First joins, for the bare target
set taken {}
set joined {}
dict for {gate entry} $early_gates {
    set tap [lindex [tree_tap $gate [lindex $entry 1] $macro_target] 0]
    [$gate findITerm CLK] connect [lindex $tap 0]
    dict set joined $gate $tap
}
estimate_parasitics -placement

# A buffer where the gate cannot drive the macro pin within cts_macro_slew
set buffers 0
dict for {gate entry} $early_gates {
    set inst [lindex $entry 0]
    set pin [$inst findITerm $cts_macro_clock_pin]
    set name [$inst getName]/$cts_macro_clock_pin
    set slew [get_property [get_pins $name] slew_max_rise]
    if {$slew <= $cts_macro_slew} {
        continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_macro_buffer] [$inst getName]_clock_buffer]
    set macro_net [odb::dbNet_create $block [$inst getName]_clock]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect [$pin getNet]
    $pin disconnect
    $pin connect $macro_net
    [$buffer findITerm Y] connect $macro_net
    set box [$pin getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "early macros: %s at %.1f ps of slew from %s, over %.0f ps, gets %s" \
        $name $slew [$gate getName] $cts_macro_slew $cts_macro_buffer]
    incr buffers
}
detailed_placement
estimate_parasitics -placement

# Joins again
# A gate's pin and wire slow the net that it joins, so each gate whose macro
# misses the window is joined again, for the target less its delay from the
# tree as now measured, with the nets' arrivals as they now stand. Where no
# net within cts_macro_radius arrives in the window and the macro comes
# early, one more cts_macro_pad goes in front of the gate instead.
set pads 0
set inputs {}
dict for {gate entry} $early_gates {
    dict set inputs $gate [$gate findITerm CLK]
}
for {set pass 1} {$pass < $cts_macro_passes} {incr pass} {
    set taps [lmap tap $taps {lreplace $tap 1 1 [get_property [get_pins [lindex $tap 5]] arrival_max_rise]}]
    set misses {}
    dict for {gate tap} $joined {
        set inst [lindex [dict get $early_gates $gate] 0]
        set arrival [get_property [get_pins [$inst getName]/$cts_macro_clock_pin] arrival_max_rise]
        set delay [expr {$arrival - [get_property [get_pins [lindex $tap 5]] arrival_max_rise]}]
        set early [expr {$arrival < $macro_target - $cts_macro_window}]
        if {$early || $arrival > $macro_target} {
            dict set misses $gate [list $delay $early]
        }
    }
    if {![dict size $misses]} {
        break
    }
    set padded 0
    dict for {gate miss} $misses {
        lassign $miss delay early
        set input [dict get $inputs $gate]
        dict incr taken [$input getNet] -1
        $input disconnect
        lassign [tree_tap $gate [lindex [dict get $early_gates $gate] 1] [expr {$macro_target - $delay}]] tap inside
        if {$early && !$inside} {
            set name [$gate getName]_clock_pad_[incr pads]
            set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cts_macro_pad] $name]
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            [$pad findITerm Y] connect $net
            $input connect $net
            $pad setLocation {*}[$gate getLocation]
            $pad setPlacementStatus PLACED
            set input [$pad findITerm A]
            dict set inputs $gate $input
            incr padded
        }
        $input connect [lindex $tap 0]
        dict set joined $gate $tap
    }
    if {$padded} {
        detailed_placement
    }
    estimate_parasitics -placement
    puts "early macros: [dict size $misses] gates joined again, $padded of them behind one more $cts_macro_pad"
}

# Arrival at the macros, with their own wires
set pins {}
set in_window 0
dict for {gate entry} $early_gates {
    set name [[lindex $entry 0] getName]/$cts_macro_clock_pin
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set slew [get_property [get_pins $name] slew_max_rise]
    set tap [dict get $joined $gate]
    lappend pins $arrival
    if {$arrival <= $macro_target && $arrival >= $macro_target - $cts_macro_window} {
        incr in_window
    }
    puts [format "early macros: %s on %s at %.1f ps, target %.1f ps, %.1f ps from the tree, slew %.1f ps" $name \
        [[lindex $tap 0] getName] $arrival $macro_target \
        [expr {$arrival - [get_property [get_pins [lindex $tap 5]] arrival_max_rise]}] $slew]
    if {$slew > $cts_macro_slew} {
        error [format "early macros: %s has %.1f ps of slew, over %.0f ps" $name $slew $cts_macro_slew]
    }
}
puts [format "early macros: %d macros at %.1f to %.1f ps, %d inside the window %.1f to %.1f ps, %d buffers, %d pads" \
    [llength $pins] [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $in_window \
    [expr {$macro_target - $cts_macro_window}] $macro_target $buffers $pads]
