# Wide clock gates split by region
# A clock gate whose registers spread over more than cts_gate_span in x gets
# copies, one for each cts_gate_span of its registers, sorted west to east.
# Every copy takes the same enable and test inputs, so the gated clock is
# unchanged, and each copy's registers then share the tree down to their own
# region with their ungated neighbours. A single gate at one end of the spine
# gives its registers a tree of their own beside the main one, and every path
# between the two pays skew and derate on both.
set dbu [$block getDbUnitsPerMicron]
set gate_copies 0

# Leaves of the scan_en tree, for the copies' test enables
# A copy's SE joins the nearest leaf, because the original's leaf can stand
# hundreds of microns away, and repair after routing leaves the test nets
# alone (7 SE pins of copies over the slew limit, up to 188%).
set scan_leaves {}
foreach leaf [$block getInsts] {
    if {[string match scan_en_tree_0_* [$leaf getName]]} {
        lassign [$leaf getLocation] x y
        lappend scan_leaves [list [[$leaf findITerm Y] getNet] $x $y]
    }
}
proc nearest_leaf {x y} {
    set best NULL
    set distance inf
    foreach leaf $::scan_leaves {
        lassign $leaf net lx ly
        set here [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$here < $distance} {
            set distance $here
            set best $net
        }
    }
    return $best
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
        continue
    }
    # An early macro's gate is off the clock net here and stays whole
    set output [$inst findITerm GCLK]
    set gated [$output getNet]
    if {$gated eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    if {![llength $sinks]} {
        continue
    }
    set sinks [lsort -integer -index 1 $sinks]
    set span [expr {([lindex $sinks end 1] - [lindex $sinks 0 1]) / double($dbu)}]
    set parts [expr {int(ceil($span / $cts_gate_span))}]
    if {$parts < 2} {
        continue
    }

    set size [expr {int(ceil([llength $sinks] / double($parts)))}]
    for {set part 1} {$part < $parts} {incr part} {
        set group [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        if {![llength $group]} {
            continue
        }
        set copy [odb::dbInst_create $block $master [$inst getName]_region$part]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isInputSignal]} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        set net [odb::dbNet_create $block [$gated getName]_region$part]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            lassign $sink iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set leaf [nearest_leaf $x $y]
        set test [$copy findITerm SE]
        if {$leaf ne "NULL" && [$test getNet] ne "NULL"} {
            $test disconnect
            $test connect $leaf
        }
        incr gate_copies
    }
    puts [format "gate split: %s, %d registers over %.0f um, in %d parts" [$inst getName] [llength $sinks] $span $parts]
}
detailed_placement
puts "gate split: $gate_copies copies"
