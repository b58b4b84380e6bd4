# Leakage ECO of the level that LEVEL names: LVT and SLVT cells go to their
# RVT twins on the routed database, in passes, while timing allows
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

# Setup slack of a cell that may be swapped, or {}
proc candidate {cell} {
    set name [get_full_name $cell]
    if {[dict exists $::refused $name]} {
        return {}
    }
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "leakage: the database has no cell named $name"
    }
    if {![counted [$inst getMaster]] || [rvt_twin [$inst getMaster]] eq "NULL"} {
        return {}
    }
    set slacks [cell_slacks $cell]
    if {$slacks eq {}} {
        return {}
    }
    lassign $slacks setup hold
    if {$setup < $::setup_guard || $hold < $::hold_limit} {
        return {}
    }
    return $setup
}

# Cells of a pass, most setup slack first
proc choose {count} {
    set ranked {}
    foreach cell [get_cells *] {
        set setup [candidate $cell]
        if {$setup ne {}} {
            lappend ranked [list [get_full_name $cell] $setup]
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

# Swapped cells on the paths that break a floor
# A swap also changes the load of its input nets, so a swapped cell on any
# net of such a path counts as well.
proc culprits {swapped} {
    set found {}
    foreach {side corner floor} [list max slow $::setup_limit min slow $::hold_limit min fast $::hold_limit] {
        set paths [find_timing_paths -path_delay $side -corner $corner -slack_max [expr {$floor - 0.001}] \
            -group_path_count 100000 -endpoint_path_count 10]
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set pins [list $pin]
                set net [get_nets -quiet -of_objects $pin]
                if {[llength $net]} {
                    set pins [get_pins -quiet -of_objects $net]
                }
                foreach other $pins {
                    if {[get_property $other is_port]} {
                        continue
                    }
                    set name [get_full_name [get_property $other instance]]
                    if {[dict exists $swapped $name]} {
                        dict set found $name 1
                    }
                }
            }
        }
    }
    dict keys $found
}

proc broken {} {
    expr {[worst max slow] < $::setup_limit || [worst min slow] < $::hold_limit
        || [worst min fast] < $::hold_limit
        || [sta::max_slew_violation_count] > $::electrical(slew)
        || [sta::max_capacitance_violation_count] > $::electrical(capacitance)}
}

# Frozen state
set start [flavour_counts]
set setup_limit [expr {min([worst max slow], $setup_floor)}]
set hold_limit [expr {min([worst min slow], [worst min fast], $hold_floor)}]
set electrical(slew) [sta::max_slew_violation_count]
set electrical(capacitance) [sta::max_capacitance_violation_count]
set lines [list "level $design, frozen database $frozen/6_final.odb with its SPEF" \
    [format "frozen: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% of %d cells" [expr {100 * [share $start RVT]}] \
        [expr {100 * [share $start LVT]}] [expr {100 * [share $start SLVT]}] \
        [tcl::mathop::+ {*}[dict values $start]]] \
    "frozen: [timing_line]" \
    [format "floors: setup %.1f ps at SS, hold %.1f ps at SS and FF; candidates need %.1f ps of setup slack" \
        $setup_limit $hold_limit $setup_guard]]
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
    while {[broken] && [dict size $swapped]} {
        set names [culprits $swapped]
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
    if {[broken]} {
        error "leakage: a pass breaks a floor with all of its swaps taken back"
    }
    list [dict size $swapped] $undone
}

proc pass_line {pass kept undone} {
    format "pass %s: %d swapped, %d taken back, RVT %.1f%%, %s" $pass $kept $undone \
        [expr {100 * [share [flavour_counts] RVT]}] [timing_line]
}

set refused [dict create]
set total 0

# Hold pass
# Where the level misses hold, the cells of its failing paths go first,
# because a slower RVT cell adds hold margin. The hold floor then rises to
# what the pass reached.
if {[worst min slow] < 0 || [worst min fast] < 0} {
    lassign [swap_pass [hold_cells]] kept undone
    incr total $kept
    set hold_limit [expr {min([worst min slow], [worst min fast], $hold_floor)}]
    lappend lines [pass_line hold $kept $undone]
    puts [lindex $lines end]
}

# Leakage passes
# Each pass swaps the cells with the most setup slack.
set cells [tcl::mathop::+ {*}[dict values $start]]
set target [expr {int(ceil($rvt_goal * $cells - 1e-9))}]
for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set needed [expr {$target - [dict get [flavour_counts] RVT]}]
    if {$needed <= 0} {
        break
    }
    set chosen [choose [expr {min($needed, int(ceil($pass_share * $cells)))}]]
    if {![llength $chosen]} {
        lappend lines "pass $pass: no cell left with enough slack"
        puts [lindex $lines end]
        break
    }
    lassign [swap_pass $chosen] kept undone
    incr total $kept
    lappend lines [pass_line $pass $kept $undone]
    puts [lindex $lines end]
}

# Result
set end [flavour_counts]
set met [expr {[share $end RVT] >= $rvt_floor && [share $end SLVT] <= $slvt_limit}]
lappend lines \
    [format "eco: %d cells swapped to RVT; RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% of %d cells" $total \
        [expr {100 * [share $end RVT]}] [expr {100 * [share $end LVT]}] [expr {100 * [share $end SLVT]}] \
        [tcl::mathop::+ {*}[dict values $end]]] \
    "eco: [timing_line]" \
    [format "%s rvt share: %.1f%%, floor %.0f%%; slvt %.1f%%, limit %.0f%%" [expr {$met ? "PASS" : "FAIL"}] \
        [expr {100 * [share $end RVT]}] [expr {100 * $rvt_floor}] [expr {100 * [share $end SLVT]}] \
        [expr {100 * $slvt_limit}]]
puts [join [lrange $lines end-2 end] \n]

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
