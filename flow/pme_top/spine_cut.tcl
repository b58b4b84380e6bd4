# Nets across the spine at the cut west of its centre, from the global routes
file delete $results/3_place_congestion.rpt
global_route -allow_congestion -congestion_report_file $results/3_place_congestion.rpt

# The cut is a vertical line cut_offset west of the die centre, between the
# tile rows.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set cut_x [expr {round(([[$block getDieArea] xMax] / 2.0 - $cut_offset * $dbu))}]
set middle [expr {[[$block getDieArea] yMax] / 2}]
set low 0
set high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pme_tile"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
        set low [expr {max($low, [$box yMax])}]
    } else {
        set high [expr {min($high, [$box yMin])}]
    }
}

# Free tracks on each horizontal layer, less the macros that block it at the cut
set capacity [dict create]
foreach layer_name {M2 M4 M6} {
    set layer [$tech findLayer $layer_name]
    set blocked {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![[$inst getMaster] isBlock] || [$box xMin] > $cut_x || [$box xMax] < $cut_x} {
            continue
        }
        foreach obstruction [[$inst getMaster] getObstructions] {
            if {[[$obstruction getTechLayer] getName] eq $layer_name} {
                lappend blocked [list [$box yMin] [$box yMax]]
                break
            }
        }
    }
    set free 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
        if {$y < $low || $y > $high} {
            continue
        }
        set open 1
        foreach span $blocked {
            if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
                set open 0
            }
        }
        incr free $open
    }
    dict set capacity $layer_name $free
}

# Nets across the cut, by layer
set crossings [dict create M2 0 M4 0 M6 0]
set nets 0
foreach net [$block getNets] {
    set crossed 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer_name [[$guide getLayer] getName]
        if {![dict exists $crossings $layer_name] || [$box xMin] >= $cut_x || [$box xMax] <= $cut_x
                || [$box yMax] < $low || [$box yMin] > $high} {
            continue
        }
        dict incr crossings $layer_name
        set crossed 1
    }
    incr nets $crossed
}

# Overflow on the cut
# The congestion report lists each overfull gcell with its overflow in tracks.
set overflow 0
set gcells 0
if {[file exists $results/3_place_congestion.rpt]} {
    set report [open $results/3_place_congestion.rpt]
    foreach line [split [read $report] \n] {
        regexp {violation type: (\S+)} $line -> direction
        regexp {congestion:([0-9]+)} $line -> tracks
        if {[regexp {bbox = \(([-0-9.]+), *([-0-9.]+)\) - \(([-0-9.]+), *([-0-9.]+)\)} $line -> x0 y0 x1 y1]
                && $direction eq "Horizontal" && $x0 * $dbu <= $cut_x && $x1 * $dbu >= $cut_x
                && $y1 * $dbu >= $low && $y0 * $dbu <= $high} {
            incr overflow $tracks
            incr gcells
        }
    }
    close $report
}

set file [open $results/3_place_cut.rpt w]
set lines [list [format "spine cut at x = %.1f um, y %.1f to %.1f um: %d nets cross, overflow %d tracks in %d gcells" \
    [expr {$cut_x / double($dbu)}] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] $nets $overflow $gcells]]
foreach layer_name {M2 M4 M6} {
    set free [dict get $capacity $layer_name]
    set used [dict get $crossings $layer_name]
    lappend lines [format "  %s: %d of %d tracks (%.0f%%)" $layer_name $used $free [expr {100.0 * $used / max(1, $free)}]]
}
foreach line $lines {
    puts $line
    puts $file $line
}
close $file
