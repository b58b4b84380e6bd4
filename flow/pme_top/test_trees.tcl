# Buffer trees of the test nets
# scan_en reaches every scan flop of the top and the tiles' scan_en pins,
# scan_en_n the scan muxes, and test_mode the reset bypasses. The repair after
# detailed routing holds them constant and leaves their nets alone, so each
# gets its tree here, right after stitching, level by level from the loads
# up. A leaf buffer takes at most test_tree_loads pins within a box whose half
# perimeter is test_tree_leaf_span. Above the leaves the buffers stand far
# apart, so each level gathers those within test_tree_span, which a BUFx8
# drives on M2 to M4 well inside the slew limit, and a row of repeaters joins
# the driver to the last level. At a star of 360 um, the routed slew at the
# trunk buffers was 6.5 times the limit.
set test_tree_loads 16
set test_tree_leaf_span 40.0
set test_tree_span 100.0
set test_tree_leaf [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set test_tree_trunk [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [center [[$iterm getInst] getBBox]] x y
    }
    list $iterm $x $y
}

proc load_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [pin_point $iterm]
        }
    }
    return $points
}

# Loads split at the median of the longer side until each group fits
proc load_groups {points limit span} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] == 1 || ([llength $points] <= $limit && $width + $height <= $span)} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [load_groups [lrange $sorted $half end] $limit $span]
}

proc spread {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc middle {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# A buffer at (x, y) that takes over the pins of points from net
# Its net gets a name of its own, since a netlist reader refuses a cell and a
# net of the same name.
proc take_over {net points master name x y} {
    set buffer [new_cell $master $name $x $y]
    lappend ::test_tree_buffers $buffer
    set branch [odb::dbNet_create $::block ${name}_net]
    foreach point $points {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [lrange [pin_point $iterm] 1 2]
        }
    }
    center [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
}

# Buffers that placement put on the net go, and their loads return to it
proc flatten_buffers {net} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach point [load_points $net] {
            set inst [[lindex $point 0] getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set branch [[$inst findITerm Y] getNet]
            if {$branch eq "NULL" || [llength [$branch getBTerms]]} {
                continue
            }
            set loads [lmap load [load_points $branch] {lindex $load 0}]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $branch
            foreach load $loads {
                $load connect $net
            }
            incr removed
            set found 1
        }
    }
    return $removed
}

proc test_tree {net prefix} {
    set removed [flatten_buffers $net]
    set span [expr {$::test_tree_leaf_span * $::dbu}]
    set master $::test_tree_leaf
    set sizes {}
    for {set level 0} {1} {incr level} {
        set points [load_points $net]
        if {$level > 0 && [llength $points] <= $::test_tree_loads && [spread $points] <= $span} {
            break
        }
        set groups [load_groups $points $::test_tree_loads $span]
        while {$level > 0 && [llength $groups] == [llength $points]} {
            set span [expr {$span * 1.5}]
            set groups [load_groups $points $::test_tree_loads $span]
        }
        set index 0
        foreach group $groups {
            take_over $net $group $master ${prefix}_tree_${level}_$index {*}[middle $group]
            incr index
        }
        lappend sizes $index
        set span [expr {$::test_tree_span * $::dbu}]
        set master $::test_tree_trunk
    }

    # Repeaters from the driver to the last level
    lassign [driver_point $net] x0 y0
    lassign [middle [load_points $net]] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set repeaters [expr {int($distance / $span)}]
    for {set index $repeaters} {$index > 0} {incr index -1} {
        set fraction [expr {double($index) / ($repeaters + 1)}]
        take_over $net [load_points $net] $::test_tree_trunk ${prefix}_repeater_$index \
            [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]
    }
    puts "test tree: $prefix buffers by level [join $sizes {, }], $repeaters repeaters,\
        $removed buffers of placement removed"
}

# The net behind a port's input buffer
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    set loads [lmap point [load_points $net] {lindex $point 0}]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# Test enables of the macro clock gates
# Placement buffered scan_en before the gates were moved beside their macros.
# Each gate's test enable is traced back to scan_en and taken off its old
# net, and then joins the nearest net that carries scan_en, as the test enable
# of a split gate's copy does. Joined to the tree's own net, the 30 gates
# along the spine made a tree of nine levels.
set scan_root [port_net scan_en]
set macro_enables {}
foreach inst [early_macros] {
    set enable [[macro_gate $inst] findITerm SE]
    set net [$enable getNet]
    set inverted 0
    while {$net ne "NULL" && $net ne $scan_root} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set inverted [expr {$inverted ^ [string match INV* [[[$driver getInst] getMaster] getName]]}]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne $scan_root || $inverted} {
        error "test tree: the test enable of [[$enable getInst] getName] does not come from scan_en"
    }
    set net [$enable getNet]
    $enable disconnect
    while {$net ne $scan_root && ![llength [load_points $net]]} {
        set driver [[driver_of $net] getInst]
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
    lappend macro_enables $enable
}

# Nets that carry scan_en, behind an even count of inverters, with the place
# of their drivers
proc scan_en_nets {net inverted} {
    set found {}
    if {!$inverted} {
        lappend found [list $net {*}[driver_point $net]]
    }
    foreach point [load_points $net] {
        set inst [[lindex $point 0] getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)} $master]} {
            continue
        }
        set branch [[$inst findITerm Y] getNet]
        if {$branch ne "NULL" && ![llength [$branch getBTerms]]} {
            lappend found {*}[scan_en_nets $branch [expr {$inverted ^ [string match INV* $master]}]]
        }
    }
    return $found
}
set carriers [scan_en_nets $scan_root 0]
foreach enable $macro_enables {
    lassign [lrange [pin_point $enable] 1 2] x y
    set best [lindex [lsort -real -index 0 [lmap carrier $carriers {
        lassign $carrier net cx cy
        list [expr {abs($cx - $x) + abs($cy - $y)}] $net
    }]] 0 1]
    $enable connect $best
}

set test_tree_buffers {}
test_tree $scan_root scan_en
test_tree [port_net test_mode] test_mode
set inverse [$block findNet scan_en_n]
if {$inverse ne "NULL"} {
    test_tree $inverse scan_en_n
}

# Repair after placement removed a third of the leaf buffers and hung their
# flops on the level above (85 loads on one buffer, 0.50 ns at SS), so the
# trees' buffers are not to be touched. Repair may still buffer their nets.
foreach buffer $test_tree_buffers {
    $buffer setDoNotTouch 1
}
global_connect
