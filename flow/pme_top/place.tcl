# pme_top placement, with the tiles as placed blocks
source [file join [file dirname [info script]] setup.tcl]
source $root/flow/common/reports.tcl

open_stage $results/2_floorplan.odb
hook pre_place

# Port buffers
buffer_ports -inputs -outputs

# Regions
# Synthesis keeps module names on registers only, so the regions hold the
# registers, and the loop's region also the logic in front of them. They are
# inclusive, so that buffers and other cells may still use the free rows
# inside them.
set block [ord::get_db_block]
proc macro_boxes {master_name} {
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend boxes [$inst getBBox]
        }
    }
    return $boxes
}
proc extent {boxes} {
    set x0 [lmap box $boxes {$box xMin}]
    set y0 [lmap box $boxes {$box yMin}]
    set x1 [lmap box $boxes {$box xMax}]
    set y1 [lmap box $boxes {$box yMax}]
    list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::min {*}$y0] \
        [tcl::mathfunc::max {*}$x1] [tcl::mathfunc::max {*}$y1]
}
proc fence {name boxes patterns} {
    set region [odb::dbRegion_create $::block $name]
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box {expr {round($value)}}]
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$::block getInsts] {
        set inst_name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts "region $name: $count cells"
    return $group
}

# Cells of logic in the fan-in of the given cells, back to the next
# register, clock gate, block or port buffer, leaving out those in skip.
# Nets of more than 64 loads (resets, scan enable) are not followed.
proc fanin_logic {insts skip} {
    set found [dict create]
    set queue $insts
    for {set index 0} {$index < [llength $queue]} {incr index} {
        foreach iterm [[lindex $queue $index] getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] > 65} {
                continue
            }
            foreach driver [$net getITerms] {
                set inst [$driver getInst]
                set id [$inst getId]
                set master [$inst getMaster]
                if {![$driver isOutputSignal] || [dict exists $found $id] || [dict exists $skip $id]
                        || [$master isBlock] || [$master isSequential]
                        || [regexp {^(input|output)\d} [$inst getName]]} {
                    continue
                }
                dict set found $id $inst
                lappend queue $inst
            }
        }
    }
    return $found
}

# Logic that feeds the group's cells of the patterns and nothing else joins
# the group. Logic shared with registers, blocks or ports outside stays free,
# so that it can sit between the two.
proc add_fanin_logic {group patterns} {
    set starts {}
    set others {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] && ![$master isBlock] && ![regexp {^output\d} [$inst getName]]} {
            continue
        }
        set own 0
        if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq [$group getName]} {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    set own 1
                    break
                }
            }
        }
        if {$own} {
            lappend starts $inst
        } else {
            lappend others $inst
        }
    }
    set shared [fanin_logic $others {}]
    set count 0
    dict for {id inst} [fanin_logic $starts $shared] {
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr count
        }
    }
    puts "region [$group getName]: $count cells of logic added"
}

set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($macro_halo * $dbu)}]
set core [$block getCoreArea]
lassign [extent [macro_boxes fakeram_256x64]] line_x0 line_y0 line_x1 line_y1
set store_boxes [lsort -integer -index 0 [lmap box [macro_boxes fakeram7_256x256] {list [$box xMin] [$box xMax]}]]
set loop_x0 [lindex $store_boxes 0 1]
set loop_x1 [lindex $store_boxes 1 0]
set south_tiles {}
set north_tiles {}
foreach box [macro_boxes pme_tile] {
    if {[$box yMin] < $line_y0} {
        lappend south_tiles $box
    } else {
        lappend north_tiles $box
    }
}
set spine_y0 [lindex [extent $south_tiles] 3]
set spine_y1 [lindex [extent $north_tiles] 1]

# Stream, field and register port logic at the west end, beside the pins.
# Registers that feed the strip are left free: the mask and weight tables,
# the active configuration, the head of the field input FIFO, and the line
# write registers, which feed SRAMs along the whole spine.
fence west [list [list [expr {[$core xMin] + $margin}] [expr {$spine_y0 + $margin}] \
        [expr {$line_x0 - $margin}] [expr {$spine_y1 - $margin}]]] \
    {u_csr.csr_* u_csr.done* u_csr.enable_reg* u_csr.frames*
     u_csr.height_reg* u_csr.hold_* u_csr.line_error* u_csr.mode_reg* u_csr.read_data*
     u_csr.request* u_csr.threshold_reg* u_csr.width_reg* u_csr.u_*
     u_field_io.g_out_entry* u_field_io.in_column* u_field_io.in_count* u_field_io.in_open*
     u_field_io.in_ready* u_field_io.in_row* u_field_io.in_seeking* u_field_io.in_tail*
     u_field_io.out_* u_field_io.res_free* u_field_io.u_*
     u_stream_in.beat* u_stream_in.line* u_stream_in.row* u_stream_in.open* u_stream_in.ready*
     u_stream_in.seeking* u_stream_in.frame* u_stream_in.*rows_ready* u_stream_in.write
     u_stream_in.write_row_end*}

# Generator, minimum, the minimum's cost stage and the generator-side
# candidate register in the spine between the first row store and the
# second, whole spine high, so that the loop is compact. The two stores' pin
# channels are kept out of the box. The tile-side spine registers stay free, so
# each sits between the generator and its tile. The reference patch logic
# shares the box: it is near the east reference lines there, and at the
# middle of the broadcast that it feeds. Left free, it drifted over the row
# stores, where its weight lookup went round them.
set channel_width [expr {round($store_channel * $dbu)}]
set loop [list [expr {$loop_x0 + $channel_width}] [expr {$spine_y0 + $margin}] \
    [expr {$loop_x1 - $channel_width}] [expr {$spine_y1 - $margin}]]
set loop_group [fence loop [list $loop] {u_hyp_gen.* u_min12.* u_spine_regs.cost* u_spine_regs.spine_cand*
    u_ref_patch.*}]
add_fanin_logic $loop_group {u_hyp_gen.* u_min12.* u_spine_regs.*}

# Global placement
global_placement -timing_driven -density $place_density

# Macro clock gates
# Each goes beside its macro's clock pin, where the clock stage joins the
# gate's clock input to the tree.
source $root/flow/common/macro_gates.tcl
foreach inst [early_macros] {
    set box [[$inst findITerm $cts_macro_clock_pin] getBBox]
    set gate [macro_gate $inst]
    $gate setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $gate setPlacementStatus PLACED
}
source [file join [file dirname [info script]] spares.tcl]
source $root/flow/common/scan_stitch.tcl
source [file join [file dirname [info script]] test_trees.tcl]

# Repair and legalize
estimate_parasitics -placement
repair_design_free
repair_timing -setup
detailed_placement
check_placement

write_db $results/3_place.odb
write_def $results/3_place.def
estimate_parasitics -placement
report_stage 3_place
report_macro_gates 3_place

# Spine crossing
source [file join [file dirname [info script]] spine_cut.tcl]
