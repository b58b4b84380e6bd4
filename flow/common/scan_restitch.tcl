# Scan chains stitched again by clock arrival, after the clock tree
# Each chain keeps its flops, its start (a tile run or the scan_in buffer) and
# its two flops beside scan_out, so that its length and polarity stay those of
# the stitch report. Only the order of the top's own flops changes. Stitched by
# place alone, neighbours on different tree branches made most of the top's
# hold buffers, since a hop between branches carries the derates of both. The
# flops now follow the tree: all of a leaf net in a row, the leaves of one
# branch together, and later branches ahead of earlier ones, so that a hop
# between branches runs from a later clock to an earlier one.
set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$database findMaster BUFx2_ASAP7_75t_R]
set long_hop [expr {8.0 * $dbu}]
set head_stages 2

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Repair may put inverter pairs on a hop as well as buffers
proc is_buffer {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc center_of {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chain input of a flop: SI, or B1 of the scan mux in front of a flop with a clear
proc chain_input {inst} {
    set si [$inst findITerm SI]
    if {$si ne "NULL"} {
        return $si
    }
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set mux [[driver_of $net] getInst]
        if {[string match scan_mux_* [$mux getName]]} {
            return [$mux findITerm B1]
        }
        if {![string match BUF* [[$mux getMaster] getName]]} {
            break
        }
        set net [[$mux findITerm A] getNet]
    }
    error "restitch: [$inst getName] has neither SI nor a scan mux"
}

# Element that drives a chain input, through buffers: a flop's QN, a tile's
# scan_out or a scan_in buffer
proc chain_source {iterm} {
    set net [$iterm getNet]
    set inverters 0
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[string match scan_in_buffer_* [$inst getName]] || ![is_buffer $inst]} {
            set master [[$inst getMaster] getName]
            if {$inverters % 2 || ![regexp {^(SDF|DFF|pme_tile|BUF)} $master]} {
                error "restitch: [[$iterm getInst] getName] is reached from [$inst getName] ($master) through $inverters inverters"
            }
            return $driver
        }
        if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
            incr inverters
        }
        set net [[$inst findITerm A] getNet]
    }
    error "restitch: no source found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Take a chain input off its net, with the buffers that then drive nothing
proc release_input {iterm} {
    set net [$iterm getNet]
    $iterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [llength [$net getITerms]] > 1} {
            return
        }
        set inst [$driver getInst]
        if {![is_buffer $inst] || [string match scan_in_buffer_* [$inst getName]]} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ::restitch_removed
        set net $input
    }
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block restitch_net_[incr ::restitch_nets]]
        $iterm connect $net
    }
    return $net
}

# A long hop gets a buffer beside its driver, as the first stitch does
proc hop_net {net x y hop} {
    if {$hop <= $::long_hop} {
        return $net
    }
    set name restitch_hop_[incr ::restitch_hops]
    set inst [odb::dbInst_create $::block $::buffer_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set hop_net [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm Y] connect $hop_net
    return $hop_net
}

# Nearest first, from the given point
proc nearest_order {items x y} {
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance inf
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        lappend order $item
        set items [lreplace $items $best $best]
        lassign $item name x y
    }
    return $order
}

# Place of a clock net in its tree: for each tree cell from the root down, its
# output's arrival, negated so that later branches sort first, and its name
set tree_keys [dict create]
proc tree_key {net} {
    set name [$net getName]
    if {[dict exists $::tree_keys $name]} {
        return [dict get $::tree_keys $name]
    }
    set key {}
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set key [tree_key [$input getNet]]
        }
        set output [get_pins [$inst getName]/[[$driver getMTerm] getName]]
        lappend key [expr {-[get_property $output arrival_max_rise]}] [$inst getName]
    }
    dict set ::tree_keys $name $key
    return $key
}

proc compare_keys {first second} {
    foreach a [lindex $first 0] b [lindex $second 0] {
        if {$a eq $b} {
            continue
        }
        if {$a eq ""} {
            return -1
        }
        if {$b eq ""} {
            return 1
        }
        if {[string is double -strict $a] && [string is double -strict $b]} {
            return [expr {$a < $b ? -1 : 1}]
        }
        return [string compare $a $b]
    }
    return [string compare [lindex $first 1] [lindex $second 1]]
}

# Present chains, traced back from scan_out
set lengths [dict create]
set file [open $results/3_place_scan.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) (\S+) length (\d+) inverted ([01])} $line -> port clock length inverted]} {
        set tiles {}
        regexp {tiles (\S+)} $line -> tiles
        dict set lengths $port [list $clock $length $inverted [split $tiles ,]]
    }
}
close $file
set tile_lengths [dict create]
set file [open [file join [file dirname $results] pme_tile 3_place_scan.txt]]
foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) \S+ length (\d+)} $line -> index length]} {
        dict set tile_lengths $index $length
    }
}
close $file

set restitch_removed 0
set restitch_nets 0
set restitch_hops 0
set report [open $results/4_cts_scan.txt w]
dict for {port entry} $lengths {
    lassign $entry clock length inverted tiles
    set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    set out_buffer [[driver_of $out_net] getInst]
    set input [$out_buffer findITerm A]
    set flops {}
    while 1 {
        set source [chain_source $input]
        set inst [$source getInst]
        if {[$inst getName] eq "scan_in_buffer_$port" || [[$inst getMaster] getName] eq "pme_tile"} {
            break
        }
        set flops [linsert $flops 0 $inst]
        set input [chain_input $inst]
    }
    set start $source

    # The traced flops with the head stages and tile runs make the reported length
    set expected $length
    if {[llength $tiles]} {
        incr expected -$head_stages
    }
    foreach tile $tiles {
        incr expected -[dict get $tile_lengths [lindex [split $tile /] 1]]
    }
    if {[llength $flops] != $expected || $expected < 3} {
        error "restitch: chain $port traces [llength $flops] flops of the top, the stitch report gives $expected"
    }
    set tails [lrange $flops end-1 end]
    set movable [lrange $flops 0 end-2]

    # Leaf nets in the tree's order, later branches first, nearest first on a leaf
    set leaves [dict create]
    foreach inst $movable {
        set net [[$inst findITerm CLK] getNet]
        lassign [center_of [$inst findITerm CLK]] x y
        dict lappend leaves [$net getName] [list $inst $x $y]
    }
    set keys {}
    foreach name [dict keys $leaves] {
        lappend keys [list [tree_key [$block findNet $name]] $name]
    }
    lassign [center_of $start] x y
    set order {}
    foreach entry [lsort -command compare_keys $keys] {
        foreach item [nearest_order [dict get $leaves [lindex $entry 1]] $x $y] {
            lappend order [lindex $item 0]
            lassign $item inst x y
        }
    }
    lappend order {*}$tails

    # Stitch
    foreach inst $order {
        release_input [chain_input $inst]
    }
    set net [output_net $start]
    lassign [center_of $start] x y
    set wire 0
    set from_flop 0
    foreach inst [concat $order [list $out_buffer]] {
        set input [expr {$inst eq $out_buffer ? [$inst findITerm A] : [chain_input $inst]}]
        lassign [center_of $input] ex ey
        set hop [expr {abs($ex - $x) + abs($ey - $y)}]
        set wire [expr {$wire + $hop}]
        if {$from_flop} {
            set net [hop_net $net $x $y $hop]
        }
        $input connect $net
        if {$inst ne $out_buffer} {
            set output [$inst findITerm QN]
            set net [output_net $output]
            lassign [center_of $output] x y
            set from_flop 1
        }
    }
    set line [format "chain %d %s length %d inverted %d top wire %.0f um" $port $clock $length $inverted \
        [expr {double($wire) / $dbu}]]
    puts "restitch: $line"
    puts $report $line
}
close $report
global_connect
puts "restitch: $restitch_hops hop buffers added, $restitch_removed buffers of the old hops removed"
