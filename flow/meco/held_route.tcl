# Route of the touched nets, in a scratch session from the DEF
# The router moves untouched neighbours to make way for new wires, also under
# dont_touch: on the trial 344 nets moved, and one frozen path lost 4.5 ps at
# SS. Here every other routed net becomes special, with its wires as special
# wires, so that the router takes them as fixed. splice.py keeps only the
# regular wiring of this session, that of the touched and freed nets. The
# database crashes in such a session, so it starts from the DEF.
source [file join [file dirname [info script]] .. pme_top setup.tcl]
source $root/flow/meco/setup.tcl

read_views {{slow SS}} $macro_views
read_def $results/6_1_spares.def
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Held nets
# Nets that an earlier pass freed, beside violations that the held wires
# left, are routed with the touched ones.
set free [dict create]
if {[file exists $results/6_2_route_free.txt]} {
    foreach name [split [read [open $results/6_2_route_free.txt]] \n] {
        if {$name ne ""} {
            dict set free $name 1
        }
    }
}
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $free [$net getName]]} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held route: $held nets held as special wiring, [dict size $free] freed"

global_route -congestion_report_file $results/6_2_route_congestion.rpt
detailed_route -output_drc $results/6_2_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_end_iter $route_iterations -verbose 1
write_def $results/6_2_route.def

# Violations between nets
# The abutment of two SRAMs is a violation of the base too and names no net.
# Held nets within free_reach of any other violation are written to the
# free list for the next pass.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($free_reach * $dbu)}]
set boxes {}
set names_net 0
foreach line [split [read [open $results/6_2_route_drc.rpt]] \n] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
        set names_net [string match *net:* $sources]
    }
    if {$names_net && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend boxes [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
            [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
    }
}

proc near_violation {net} {
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            foreach area $::boxes {
                lassign $area x0 y0 x1 y1
                if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                    return 1
                }
            }
        }
    }
    return 0
}

set freed {}
if {[llength $boxes]} {
    foreach net [$block getNets] {
        if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [near_violation $net]} {
            lappend freed [$net getName]
        }
    }
}
set file [open $results/6_2_route_free.txt a]
foreach name $freed {
    puts $file $name
}
close $file
puts "held route: [llength $boxes] violations between nets, [llength $freed] held nets beside them freed for the next pass"
