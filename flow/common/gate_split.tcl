# Wide clock gates split by region
# A clock gate whose registers spread over more than cts_gate_span in x gets
# copies, one for each bin of cts_gate_span in x that holds some of its
# registers. Every copy takes the same enable and test inputs, so the gated
# clock is unchanged, and each copy's registers then share the tree down to
# their own region with their ungated neighbours. A single gate at one end of
# the spine gives its registers a tree of their own beside the main one, and
# every path between the two pays skew and derate on both.
#
# The bins are cut at the registers, not at equal counts. Equal counts left a
# copy of the active configuration gate with 128 registers over 377 um, whose
# 304 ps branch set the latency that the tree builder brought every other
# branch up to. Gates of cts_gate_whole registers or fewer stay whole.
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
    if {$span <= $cts_gate_span || [llength $sinks] <= $cts_gate_whole} {
        continue
    }

    # Bins from west to east, each starting at its westmost register
    set bins {}
    set group {}
    foreach sink $sinks {
        if {[llength $group] && [lindex $sink 1] - $start > $cts_gate_span * $dbu} {
            lappend bins $group
            set group {}
        }
        if {![llength $group]} {
            set start [lindex $sink 1]
        }
        lappend group $sink
    }
    lappend bins $group

    # The gate keeps the first bin and every other bin gets a copy. Each goes
    # to the middle of its registers and takes its test enable from the
    # nearest leaf.
    set part 0
    foreach group $bins {
        if {$part == 0} {
            set gate $inst
            set net $gated
        } else {
            set gate [odb::dbInst_create $block $master [$inst getName]_region$part]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm isInputSignal]} {
                    [$gate findITerm [[$iterm getMTerm] getName]] connect $net
                }
            }
            set net [odb::dbNet_create $block [$gated getName]_region$part]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            incr gate_copies
        }
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            lassign $sink iterm x y
            if {$part > 0} {
                $iterm disconnect
                $iterm connect $net
            }
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        set leaf [nearest_leaf $x $y]
        set test [$gate findITerm SE]
        if {$leaf ne "NULL" && [$test getNet] ne "NULL"} {
            $test disconnect
            $test connect $leaf
        }
        incr part
    }
    puts [format "gate split: %s, %d registers over %.0f um, in %d parts, widest %.0f um" [$inst getName] \
        [llength $sinks] $span [llength $bins] [tcl::mathfunc::max {*}[lmap group $bins {
            expr {([lindex $group end 1] - [lindex $group 0 1]) / double($dbu)}}]]]
}
detailed_placement
puts "gate split: $gate_copies copies"
