# Spare cell groups, put in after global placement
# Two kinds of group go in. Unit groups sit among the registers of the units
# that the register port change touches, as many as that change needs. Pitch
# groups sit about every spare_pitch over the rest of the spine's standard-cell
# area, one a bin, at the free point nearest the bin's centre.
set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc center_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Spine area
# The spine runs between the two tile rows. Macros keep their halo plus
# spare_clearance free of spares, so that no group lands in a pin channel,
# and the port registers along the west edge keep spare_port_clearance.
set tile_boxes {}
set keep_out {}
set keep [expr {round(($macro_halo + $spare_clearance) * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$master getName] eq "pme_tile"} {
        lappend tile_boxes $box
    }
    lappend keep_out [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
        [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]]
}
set core [$block getCoreArea]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
set spine_x0 [expr {[$core xMin] + round($spare_port_clearance * $dbu)}]
set spine_x1 [expr {[$core xMax] - $keep}]
set spine_y0 [$core yMin]
set spine_y1 [$core yMax]
foreach box $tile_boxes {
    if {[$box yMax] < $core_y} {
        set spine_y0 [expr {max($spine_y0, [$box yMax] + $keep)}]
    } else {
        set spine_y1 [expr {min($spine_y1, [$box yMin] - $keep)}]
    }
}

proc is_free {x y} {
    if {$x < $::spine_x0 || $x > $::spine_x1 || $y < $::spine_y0 || $y > $::spine_y1} {
        return 0
    }
    foreach box $::keep_out {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

# Placed cell area in 2 um bins
# A group goes where the cells around it leave room, since the legalizer
# moved groups in crowded spots by up to 29 um.
set bin [expr {2 * $dbu}]
array set spare_use {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    lassign [center_of [$inst getBBox]] x y
    set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set spare_use($key) [expr {[info exists spare_use($key)] ? $spare_use($key) + $area : $area}]
}

# Share of the square of 5 x 5 bins round x y that placed cells take
proc crowding {x y} {
    set column [expr {int($x / $::bin)}]
    set row [expr {int($y / $::bin)}]
    set area 0.0
    for {set i -2} {$i <= 2} {incr i} {
        for {set j -2} {$j <= 2} {incr j} {
            set key [expr {$column + $i}],[expr {$row + $j}]
            if {[info exists ::spare_use($key)]} {
                set area [expr {$area + $::spare_use($key)}]
            }
        }
    }
    expr {$area / (25.0 * 4.0)}
}

# Free point nearest to x y within the box, searched on a 1 um grid
proc nearest_free {x y x0 y0 x1 y1} {
    set step $::dbu
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value)}}] x0 y0 x1 y1
    set best {}
    set best_distance 1e30
    for {set py [expr {$y0 + $step / 2}]} {$py < $y1} {incr py $step} {
        for {set px [expr {$x0 + $step / 2}]} {$px < $x1} {incr px $step} {
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance && [is_free $px $py] && [crowding $px $py] < $::spare_crowding} {
                set best [list $px $py]
                set best_distance $distance
            }
        }
    }
    return $best
}

# Unit groups
# The points are the centres of a k-means clustering of the units' registers,
# so that the groups follow where those registers are dense. The start is
# spread evenly along the registers sorted by place, so that runs repeat.
set unit_points {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    foreach pattern $spare_units {
        if {[string match $pattern [$inst getName]]} {
            lappend unit_points [center_of [$inst getBBox]]
            break
        }
    }
}
if {[llength $unit_points] < $spare_unit_groups} {
    error "spares: [llength $unit_points] registers in $spare_units for $spare_unit_groups groups"
}
set unit_points [lsort -real -index 1 [lsort -real -index 0 $unit_points]]
set centres {}
for {set index 0} {$index < $spare_unit_groups} {incr index} {
    lappend centres [lindex $unit_points [expr {($index * [llength $unit_points]) / $spare_unit_groups}]]
}
for {set round 0} {$round < 30} {incr round} {
    set sums [lrepeat $spare_unit_groups {0.0 0.0 0}]
    foreach point $unit_points {
        lassign $point x y
        set nearest 0
        set nearest_distance 1e30
        set index 0
        foreach centre $centres {
            set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
            if {$distance < $nearest_distance} {
                set nearest $index
                set nearest_distance $distance
            }
            incr index
        }
        lassign [lindex $sums $nearest] sx sy count
        lset sums $nearest [list [expr {$sx + $x}] [expr {$sy + $y}] [incr count]]
    }
    set moved 0
    set index 0
    foreach sum $sums {
        lassign $sum sx sy count
        if {$count} {
            set centre [list [expr {$sx / $count}] [expr {$sy / $count}]]
            if {$centre ne [lindex $centres $index]} {
                set moved 1
            }
            lset centres $index $centre
        }
        incr index
    }
    if {!$moved} {
        break
    }
}
set groups {}
set search [expr {round($spare_unit_pitch * $dbu)}]
foreach centre $centres {
    lassign $centre x y
    set point {}
    for {set reach $search} {![llength $point] && $reach <= 8 * $search} {incr reach $search} {
        set point [nearest_free $x $y [expr {$x - $reach}] [expr {$y - $reach}] \
            [expr {$x + $reach}] [expr {$y + $reach}]]
    }
    if {![llength $point]} {
        error "spares: no free point within [expr {8 * $spare_unit_pitch}] um of unit centre [expr {$x / $dbu}] [expr {$y / $dbu}]"
    }
    lappend groups [list unit {*}$point]
}

# Pitch groups
# Bins of about spare_pitch cover the spine. A bin whose point lies within
# half a pitch of a unit group is left out, since that group serves it.
set pitch [expr {$spare_pitch * $dbu}]
set columns [expr {max(1, round(($spine_x1 - $spine_x0) / $pitch))}]
set rows [expr {max(1, round(($spine_y1 - $spine_y0) / $pitch))}]
set bin_width [expr {round(($spine_x1 - $spine_x0) / double($columns))}]
set bin_height [expr {round(($spine_y1 - $spine_y0) / double($rows))}]
set unit_groups $groups
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [expr {$spine_x0 + $column * $bin_width}]
        set y0 [expr {$spine_y0 + $row * $bin_height}]
        set point [nearest_free [expr {$x0 + $bin_width / 2}] [expr {$y0 + $bin_height / 2}] \
            $x0 $y0 [expr {$x0 + $bin_width}] [expr {$y0 + $bin_height}]]
        if {![llength $point]} {
            continue
        }
        lassign $point x y
        set served 0
        foreach group $unit_groups {
            if {abs([lindex $group 1] - $x) + abs([lindex $group 2] - $y) < $pitch / 2} {
                set served 1
                break
            }
        }
        if {!$served} {
            lappend groups [list pitch $x $y]
        }
    }
}

# Cells
# Each group has one tie cell, which drives every input of its spares but the
# flops' scan pins. The combinational spares, the tie and its net are
# dont_touch. The flops stay free, so that the tree builder can take their
# clock pins onto a leaf of the ungated core_clk net.
set clock_net [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$database findMaster $tie_low_cell]
set report [open $results/3_place_spares.txt w]
set group_index 0
set spare_cells 0

# The legalizer keeps cells that are not members out of a region, so a group
# inside one joins the region's group. Left out, groups in the west region
# were moved up to 29 um, out of it.
proc region_group {x y} {
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return [$::block findGroup [$region getName]]
            }
        }
    }
    return NULL
}

foreach group $groups {
    lassign $group kind x y
    set region_group [region_group $x $y]
    set prefix spare_${group_index}
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation [expr {round($x)}] [expr {round($y)}]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    if {$region_group ne "NULL"} {
        $region_group addInst $tie
    }
    foreach {type master_name count} $spare_group {
        set master [$database findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_${type}_$index]
            $inst setLocation [expr {round($x)}] [expr {round($y)}]
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                switch [[$iterm getMTerm] getName] {
                    CLK { $iterm connect $clock_net }
                    SE { $iterm connect $scan_enable }
                    SI { }
                    default { $iterm connect $tie_net }
                }
            }
            if {![$master isSequential]} {
                $inst setDoNotTouch 1
            }
            if {$region_group ne "NULL"} {
                $region_group addInst $inst
            }
            incr spare_cells
        }
    }
    $tie_net setDoNotTouch 1
    puts $report [format "group %d %s %.2f %.2f" $group_index $kind [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr group_index
}
close $report
global_connect
puts "spares: [llength $unit_groups] unit groups and [expr {$group_index - [llength $unit_groups]}] pitch groups, $spare_cells spare cells and $group_index ties"
