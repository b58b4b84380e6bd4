# Leakage ECO of the level that LEVEL names: LVT and SLVT cells go to their
# RVT twins on the routed database, in passes, while every path class keeps
# its reserve
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source $root/flow/eco/setup.tcl

file mkdir $results
open_stage $frozen/6_final.odb propagated $frozen/6_final.spef
set block [ord::get_db_block]
set db [ord::get_db]

# Cells by flavour
# Counted as the threshold-voltage check counts them: taps, endcaps, fill,
# decap and macros are left out.
proc counted {master} {
    expr {![$master isBlock] && ![regexp {^(CORE_WELLTAP|ENDCAP|CORE_SPACER)} [$master getType]]}
}

proc flavour_counts {} {
    set counts [dict create LVT 0 RVT 0 SLVT 0]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![counted $master]} {
            continue
        }
        switch -regexp -- [$master getName] {
            {_ASAP7_75t_SL$} { dict incr counts SLVT }
            {_ASAP7_75t_L$} { dict incr counts LVT }
            {_ASAP7_75t_R$} { dict incr counts RVT }
            default { error "leakage: [$inst getName] ([$master getName]) is of no known flavour" }
        }
    }
    return $counts
}

proc share {counts flavour} {
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    expr {double([dict get $counts $flavour]) / $cells}
}

proc share_line {counts} {
    format "RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% of %d cells" [expr {100 * [share $counts RVT]}] \
        [expr {100 * [share $counts LVT]}] [expr {100 * [share $counts SLVT]}] \
        [tcl::mathop::+ {*}[dict values $counts]]
}

proc worst {side corner} {
    sta::worst_slack -$side -corner $corner
}

proc timing_line {} {
    format "setup at SS %.1f ps, at FF %.1f ps, hold at SS %.1f ps, at FF %.1f ps" \
        [worst max slow] [worst max fast] [worst min slow] [worst min fast]
}

# RVT twin of a cell master, or NULL
# The twin must have the same size and pins, so that the routing stands.
proc rvt_twin {master} {
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} [$master getName] -> base]} {
        return NULL
    }
    set twin [$::db findMaster ${base}R]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        return NULL
    }
    foreach mterm [$master getMTerms] {
        if {[$twin findMTerm [$mterm getName]] eq "NULL"} {
            return NULL
        }
    }
    return $twin
}

# Path classes
# member maps an instance or port name to the first class that holds it.
# cell_reserve maps a cell in a class's cone to the largest reserve among
# those classes, or keep.
set class_names [concat [dict keys $path_classes] other]
set member [dict create]
set cell_reserve [dict create]
set class_lines {}

proc stronger {first second} {
    if {$first eq "keep" || $second eq "keep"} {
        return keep
    }
    expr {max($first, $second)}
}

dict for {class query} $path_classes {
    set objects [eval $query]
    if {![llength $objects]} {
        error "leakage: class $class holds no instance or port"
    }
    set sinks {}
    set sources {}
    foreach object $objects {
        set name [get_full_name $object]
        if {![dict exists $member $name]} {
            dict set member $name $class
        }
        # Only ports have a direction among the objects of a class
        if {![catch {get_property $object direction} direction]} {
            if {$direction eq "input"} {
                lappend sources $object
            } else {
                lappend sinks $object
            }
            continue
        }
        foreach pin [get_pins -of_objects $object] {
            if {[get_property $pin direction] eq "input"} {
                lappend sinks $pin
            } else {
                lappend sources $pin
            }
        }
    }
    set cone [concat [get_fanin -to $sinks -flat -only_cells] [get_fanout -from $sources -flat -only_cells]]
    set reserve [dict get $reserves $class]
    set held [dict create]
    foreach cell $cone {
        set name [get_full_name $cell]
        if {$name eq ""} {
            continue
        }
        dict set held $name 1
        if {[dict exists $cell_reserve $name]} {
            dict set cell_reserve $name [stronger [dict get $cell_reserve $name] $reserve]
        } else {
            dict set cell_reserve $name $reserve
        }
    }
    lappend class_lines [format "class %s: %d instances or ports, %d cells in its cones, reserve %s" \
        $class [llength $objects] [dict size $held] [expr {$reserve eq "keep" ? "keep" : "$reserve ps"}]]
}

proc reserve_of {name} {
    set reserve [dict get $::reserves other]
    if {[dict exists $::cell_reserve $name]} {
        set reserve [stronger $reserve [dict get $::cell_reserve $name]]
    }
    return $reserve
}

# Class of a path, from the instance or port at either end
proc path_class {path} {
    set found other
    foreach side {startpoint endpoint} {
        set pin [get_property $path $side]
        if {[get_property $pin is_port]} {
            set name [get_full_name $pin]
        } else {
            set name [get_full_name [get_property $pin instance]]
        }
        if {[dict exists $::member $name]} {
            set class [dict get $::member $name]
            if {[lsearch -exact $::class_names $class] < [lsearch -exact $::class_names $found]} {
                set found $class
            }
        }
    }
    return $found
}

# Worst path of every endpoint under a slack
proc endpoint_paths {side corner limit} {
    find_timing_paths -path_delay $side -corner $corner -slack_max $limit \
        -group_path_count 1000000 -endpoint_path_count 1
}

# Worst setup at SS and hold at FF of each class
proc class_worst {} {
    set result [dict create]
    foreach class $::class_names {
        dict set result $class [list 1e30 1e30]
    }
    foreach {side corner index} {max slow 0 min fast 1} {
        foreach path [endpoint_paths $side $corner 1e9] {
            set class [path_class $path]
            set slack [get_property $path slack]
            if {$slack < [lindex [dict get $result $class] $index]} {
                dict set result $class [lreplace [dict get $result $class] $index $index $slack]
            }
        }
    }
    return $result
}

proc class_line {stage worst} {
    set parts {}
    foreach class $::class_names {
        lassign [dict get $worst $class] setup hold
        if {$setup > 1e29} {
            lappend parts "$class no timed path"
        } else {
            lappend parts [format "%s %.1f / %.1f" $class $setup $hold]
        }
    }
    return "$stage setup at SS / hold at FF by class (ps): [join $parts {, }]"
}

# Worst slack over the pins of a cell, or {} for a cell that stays
# Clock buffers, clock gates and flops stay as they are, so that the tree
# and the tile's clock latency do not move. So does a cell with no timed
# path in this session, such as the top's scan_en tree in func, because
# another mode may time it.
# get_property gives the worst over both corners: SS for setup, mostly FF for hold.
proc cell_slacks {cell} {
    set setup 1e30
    set hold 1e30
    set timed 0
    foreach pin [get_pins -of_objects $cell] {
        if {[llength [get_property $pin clocks]]} {
            return {}
        }
        foreach {side name} {setup slack_max hold slack_min} {
            set slack [get_property $pin $name]
            if {[string is double -strict $slack] && abs($slack) < 1e20} {
                set timed 1
                set $side [expr {min([set $side], $slack)}]
            }
        }
    }
    if {!$timed} {
        return {}
    }
    list $setup $hold
}

# Setup slack beyond its reserve of a cell that may be swapped, or {}
proc candidate {cell} {
    set name [get_full_name $cell]
    if {[dict exists $::refused $name]} {
        return {}
    }
    set reserve [reserve_of $name]
    if {$reserve eq "keep"} {
        return {}
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "leakage: the database has no cell named $name"
    }
    if {![counted [$inst getMaster]] || [rvt_twin [$inst getMaster]] eq "NULL" || [string match $::spare_cells $name]} {
        return {}
    }
    set slacks [cell_slacks $cell]
    if {$slacks eq {}} {
        return {}
    }
    lassign $slacks setup hold
    set spare [expr {$setup - $reserve - $::swap_step}]
    if {$spare < 0 || $hold < $::hold_limit} {
        return {}
    }
    return $spare
}

# Cells of a pass, most slack beyond the reserve first
proc choose {count} {
    set ranked {}
    foreach cell [get_cells *] {
        set spare [candidate $cell]
        if {$spare ne {}} {
            lappend ranked [list [get_full_name $cell] $spare]
        }
    }
    set ranked [lsort -real -decreasing -index 1 [lsort -index 0 $ranked]]
    lmap entry [lrange $ranked 0 [expr {$count - 1}]] {lindex $entry 0}
}

# Cells of the paths that miss hold
proc hold_cells {} {
    set found {}
    foreach corner {slow fast} {
        set paths [find_timing_paths -path_delay min -corner $corner -slack_max -0.001 \
            -group_path_count 100000 -endpoint_path_count 10]
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} {
                    continue
                }
                set cell [get_property $pin instance]
                if {[candidate $cell] ne {}} {
                    dict set found [get_full_name $cell] 1
                }
            }
        }
    }
    lsort [dict keys $found]
}

# Paths under their floor
# A setup path may not fall below its class's reserve, or below its
# endpoint's frozen slack where that was less. A kept class holds its
# frozen slack. Hold keeps hold_limit at SS and FF.
proc setup_floor {path} {
    set reserve [dict get $::reserves [path_class $path]]
    set name [get_full_name [get_property $path endpoint]]
    set floor [expr {$reserve eq "keep" ? 1e30 : $reserve}]
    if {[dict exists $::frozen_slack $name]} {
        set floor [expr {min($floor, [dict get $::frozen_slack $name])}]
    }
    if {$floor > 1e29} {
        return -1e30
    }
    expr {$floor - 0.01}
}

proc misses {} {
    set found {}
    foreach path [endpoint_paths max slow $::query_limit] {
        if {[get_property $path slack] < [setup_floor $path]} {
            lappend found $path
        }
    }
    foreach corner {slow fast} {
        lappend found {*}[endpoint_paths min $corner [expr {$::hold_limit - 0.001}]]
    }
    return $found
}

# Swapped cells near the given paths
# A swap changes the load of its input nets and the slew at its output, and
# the timer carries the worst slew of any input of a cell to its output.
# The cells on the nets of the path are searched first, and each step of
# reach adds the cells on every net of the cells found so far.
proc culprits {paths swapped reach} {
    set near [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set pins [list $pin]
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net]} {
                set pins [get_pins -quiet -of_objects $net]
            }
            foreach other $pins {
                if {![get_property $other is_port]} {
                    dict set near [get_full_name [get_property $other instance]] 1
                }
            }
        }
    }
    set frontier [dict keys $near]
    for {set step 0} {$step < $reach} {incr step} {
        set next {}
        foreach name $frontier {
            foreach net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells $name]]] {
                foreach other [get_pins -quiet -of_objects $net] {
                    if {[get_property $other is_port]} {
                        continue
                    }
                    set cell [get_full_name [get_property $other instance]]
                    if {![dict exists $near $cell]} {
                        dict set near $cell 1
                        lappend next $cell
                    }
                }
            }
        }
        set frontier $next
    }
    lmap name [dict keys $near] {
        if {![dict exists $swapped $name]} {
            continue
        }
        set name
    }
}

proc electrical_broken {} {
    expr {[sta::max_slew_violation_count] > $::electrical(slew)
        || [sta::max_capacitance_violation_count] > $::electrical(capacitance)}
}

# Frozen state
# The frozen slack of every endpoint that a floor can reach is kept, at
# most the largest reserve plus the step.
set start [flavour_counts]
set hold_limit [expr {min([worst min slow], [worst min fast], $hold_floor)}]
set electrical(slew) [sta::max_slew_violation_count]
set electrical(capacitance) [sta::max_capacitance_violation_count]
set query_limit [expr {$swap_step + [tcl::mathfunc::max 0 {*}[lmap value [dict values $reserves] {
    expr {$value eq "keep" ? 0 : $value}}]]}]
set frozen_slack [dict create]
foreach path [endpoint_paths max slow $query_limit] {
    dict set frozen_slack [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set frozen_classes [class_worst]
set lines [list "level $design, frozen database $frozen/6_final.odb with its SPEF" \
    "frozen: [share_line $start]" \
    "frozen: [timing_line]" \
    {*}$class_lines \
    [class_line frozen $frozen_classes] \
    [format "floors: the reserve of each class or the frozen endpoint slack, hold %.1f ps at SS and FF; candidates need their reserve plus %.1f ps of setup slack" \
        $hold_limit $swap_step]]
if {[share $start RVT] >= $rvt_floor} {
    lappend lines [format "frozen level meets the RVT floor of %.0f%% before any swap" [expr {100 * $rvt_floor}]]
}
foreach line $lines {
    puts $line
}

# Swaps of one pass, with the undo
# Returns the number of swaps kept and of those taken back.
proc swap_pass {chosen} {
    set swapped [dict create]
    foreach name $chosen {
        set inst [$::block findInst $name]
        dict set swapped $name [$inst getMaster]
        $inst swapMaster [rvt_twin [$inst getMaster]]
    }
    set undone 0
    while {[dict size $swapped]} {
        set failing [misses]
        if {![llength $failing] && ![electrical_broken]} {
            break
        }
        set names {}
        for {set reach 0} {$reach <= 2 && ![llength $names]} {incr reach} {
            set names [culprits $failing $swapped $reach]
        }
        if {![llength $names]} {
            set names [dict keys $swapped]
        }
        foreach name $names {
            [$::block findInst $name] swapMaster [dict get $swapped $name]
            dict unset swapped $name
            dict set ::refused $name 1
            incr undone
        }
    }
    if {[llength [misses]] || [electrical_broken]} {
        error "leakage: a pass breaks a floor with all of its swaps taken back"
    }
    dict for {name master} $swapped {
        dict set ::swaps $name [$master getName]
    }
    list [dict size $swapped] $undone
}

proc pass_line {pass kept undone} {
    format "pass %s: %d swapped, %d taken back, RVT %.1f%%, %s" $pass $kept $undone \
        [expr {100 * [share [flavour_counts] RVT]}] [timing_line]
}

set refused [dict create]
set swaps [dict create]

# Hold pass
# Where the level misses hold, the cells of its failing paths go first,
# because a slower RVT cell adds hold margin. The hold floor then rises to
# what the pass reached.
if {[worst min slow] < 0 || [worst min fast] < 0} {
    lassign [swap_pass [hold_cells]] kept undone
    set hold_limit [expr {min([worst min slow], [worst min fast], $hold_floor)}]
    lappend lines [pass_line hold $kept $undone]
    puts [lindex $lines end]
}

# Leakage passes
set cells [tcl::mathop::+ {*}[dict values $start]]
set target [expr {int(ceil($rvt_goal * $cells - 1e-9))}]
for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set needed [expr {$target - [dict get [flavour_counts] RVT]}]
    if {$needed <= 0} {
        break
    }
    set chosen [choose [expr {min($needed, int(ceil($pass_share * $cells)))}]]
    if {![llength $chosen]} {
        lappend lines "pass $pass: no cell left with slack beyond its reserve"
        puts [lindex $lines end]
        break
    }
    lassign [swap_pass $chosen] kept undone
    lappend lines [pass_line $pass $kept $undone]
    puts [lindex $lines end]
}

# Swaps by unit
# A named cell belongs to the unit in its name. Any other cell goes to the
# units of the nearest endpoints that it feeds, the first level that has
# one, and the most frequent of them.
proc unit_of_name {name} {
    if {[regexp {^u_tile_[0-9]+$} $name]} {
        return u_tile_N
    }
    if {[regexp {^([ug]_[A-Za-z0-9_]*)[.\[]} $name -> unit]} {
        return $unit
    }
    return {}
}

proc unit_of_cell {name} {
    set unit [unit_of_name $name]
    if {$unit ne {}} {
        return $unit
    }
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach levels {1 2 4 8 16 0} {
        set counts [dict create]
        foreach pin [get_fanout -from $outputs -flat -endpoints_only -levels $levels] {
            if {[get_property $pin is_port]} {
                dict incr counts "(output ports)"
                continue
            }
            set unit [unit_of_name [get_full_name [get_property $pin instance]]]
            if {$unit ne {}} {
                dict incr counts $unit
            }
        }
        if {[dict size $counts]} {
            set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 [dict get $counts]]]
            return [lindex $ranked 0]
        }
    }
    return "(no endpoint)"
}

set units [dict create]
dict for {name old} $swaps {
    set unit [unit_of_cell $name]
    set flavour [expr {[string match *_SL $old] ? "SLVT" : "LVT"}]
    if {![dict exists $units $unit]} {
        dict set units $unit {LVT 0 SLVT 0}
    }
    dict set units $unit $flavour [expr {[dict get $units $unit $flavour] + 1}]
}
set unit_lines {}
foreach unit [lsort [dict keys $units]] {
    set lvt [dict get $units $unit LVT]
    set slvt [dict get $units $unit SLVT]
    lappend unit_lines [format "swaps in %s: %d (%d from LVT, %d from SLVT)" $unit [expr {$lvt + $slvt}] $lvt $slvt]
}

# Result
set end [flavour_counts]
set eco_classes [class_worst]
set met [expr {[share $end RVT] >= $rvt_floor && [share $end SLVT] <= $slvt_limit}]
lappend lines \
    [format "eco: %d cells swapped to RVT; %s" [dict size $swaps] [share_line $end]] \
    "eco: [timing_line]" \
    [class_line eco $eco_classes] \
    {*}$unit_lines \
    [format "%s rvt share: %.1f%%, floor %.0f%%; slvt %.1f%%, limit %.0f%%" [expr {$met ? "PASS" : "FAIL"}] \
        [expr {100 * [share $end RVT]}] [expr {100 * $rvt_floor}] [expr {100 * [share $end SLVT]}] \
        [expr {100 * $slvt_limit}]]
puts [join [lrange $lines end-[expr {3 + [llength $unit_lines]}] end] \n]

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# Parasitics of the ECO database, extracted afresh
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef

set file [open $results/6_final_eco.rpt w]
puts $file [join $lines \n]
close $file
if {!$met} {
    error "leakage: the threshold-voltage bars are not met"
}
