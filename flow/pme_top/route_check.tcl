# pme_top global-route check of the placed top: overflow and fullest gcells by layer
source [file join [file dirname [info script]] setup.tcl]

open_stage $results/3_place.odb
set_routing_layers -signal $routing_layers -clock $routing_layers

# Bad case: ROUTE_CHECK_SQUEEZE takes that share of every layer's tracks
# away, so that a top that routes must fail the check.
set squeeze 0.0
if {[info exists ::env(ROUTE_CHECK_SQUEEZE)]} {
    set squeeze $::env(ROUTE_CHECK_SQUEEZE)
}
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
        lappend layers $layer
    }
}
if {$squeeze > 0} {
    foreach layer $layers {
        set_global_routing_layer_adjustment [$layer getName] $squeeze
    }
}

# Routes are held to the real tracks, so that an overfull die is not given
# closer tracks on the upper layers as a last resort.
set name 3_place_route
if {$squeeze > 0} {
    set name 3_place_route_squeezed
}
set report_file $results/${name}_gcells.rpt
file delete $report_file
global_route -allow_congestion -keep_to_tracks -congestion_report_file $report_file

# Usage against capacity of every gcell, layer by layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set square_size [expr {20 * $dbu}]
set lines {}
set total_overflow 0
set total_over 0
foreach layer $layers {
    set layer_name [$layer getName]
    set capacity_sum 0
    set usage_sum 0
    set overflow 0
    set over 0
    set cells {}
    set squares [dict create]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set capacity [$grid getCapacity $layer $i $j]
            set usage [$grid getUsage $layer $i $j]
            set capacity_sum [expr {$capacity_sum + $capacity}]
            set usage_sum [expr {$usage_sum + $usage}]
            if {$usage > $capacity} {
                set overflow [expr {$overflow + $usage - $capacity}]
                incr over
                set square [list [expr {int([lindex $xs $i] / $square_size)}] [expr {int([lindex $ys $j] / $square_size)}]]
                dict incr squares $square [expr {int($usage - $capacity)}]
            }
            if {$usage > 0} {
                lappend cells [list [expr {double($usage) / max($capacity, 0.5)}] $usage $capacity $i $j]
            }
        }
    }
    if {$capacity_sum == 0} {
        error "global route left no gcell capacity on $layer_name, so the check cannot judge it"
    }
    set total_overflow [expr {$total_overflow + $overflow}]
    incr total_over $over
    lappend lines [format "%s: usage %.0f of %.0f tracks (%.1f%%), overflow %.0f tracks in %d gcells" $layer_name \
        $usage_sum $capacity_sum [expr {100.0 * $usage_sum / max(1, $capacity_sum)}] $overflow $over]
    set fullest [lrange [lsort -integer -decreasing -stride 2 -index 1 $squares] 0 [expr {2 * $route_check_worst - 1}]]
    foreach {square tracks} $fullest {
        lassign $square i j
        lappend lines [format "  square (%d, %d) to (%d, %d) um: overflow %d tracks" \
            [expr {$i * 20}] [expr {$j * 20}] [expr {$i * 20 + 20}] [expr {$j * 20 + 20}] $tracks]
    }
    foreach cell [lrange [lsort -real -decreasing -index 0 $cells] 0 [expr {$route_check_worst - 1}]] {
        lassign $cell ratio usage capacity i j
        lappend lines [format "  %5.0f%% %3.0f of %3.0f at (%.1f, %.1f) to (%.1f, %.1f) um" [expr {100.0 * $ratio}] \
            $usage $capacity [expr {[lindex $xs $i] / double($dbu)}] [expr {[lindex $ys $j] / double($dbu)}] \
            [expr {[lindex $xs $i+1] / double($dbu)}] [expr {[lindex $ys $j+1] / double($dbu)}]]
    }
}
set verdict [expr {$total_overflow == 0 && $total_over == 0 ? "PASS" : "FAIL"}]
lappend lines [format "%s: overflow %.0f tracks in %d gcells over M2 to M7, squeeze %.2f" \
    $verdict $total_overflow $total_over $squeeze]

set file [open $results/$name.rpt w]
foreach line $lines {
    puts $line
    puts $file $line
}
close $file
if {$verdict ne "PASS"} {
    error "global route of the placed top overflows: [format %.0f $total_overflow] tracks in $total_over gcells"
}
