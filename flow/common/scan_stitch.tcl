# Scan chains, stitched by location after global placement
set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Chains of each level
# Ports are listed by clock, and a chain never leaves its clock. At the top
# the tiles' own chains join the core chains as single elements. A
# synchronizer's first stage stays off the chains, so that it feeds its
# second stage and nothing else.
set scan_plan [dict create \
    pme_tile {core_clk {0 1 2 3 4}} \
    pme_top {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} cfg_clk {15}}]
set chain_ports [dict get $scan_plan $design]
set off_chain {*sync.stage1$*}
set spare_flops {spare_*_flop_*}
set tiles_per_chain 4
set head_stages 2
set edge_flops 2

set buffer_master [$database findMaster BUFx2_ASAP7_75t_R]
set mux_master [$database findMaster AO22x1_ASAP7_75t_R]
set inverter_master [$database findMaster INVx1_ASAP7_75t_R]

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock port behind a flop's clock pin, through buffers, inverters and gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set next [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set input [$inst findITerm $next]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# Take an input off its net, and remove a tie that is left driving nothing
proc release {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $iterm disconnect
    set driver [driver_of $net]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > ($driver ne "NULL")} {
        return
    }
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr ::ties_removed
        }
    }
    odb::dbNet_destroy $net
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block scan_net_[incr ::scan_nets]]
        $iterm connect $net
    }
    return $net
}

# New cells go where they are needed, inside the core, and detailed
# placement makes room for them.
proc new_cell {master name x y} {
    set core [$::block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Elements
# An element is {name x y kind length}: a scan flop, a flop with an
# asynchronous clear that gets a scan mux, or one chain of a tile.
set elements [dict create]
set skipped {}
set scan_enable NULL
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp {^SDFH} $master_name]} {
        set kind scan
        if {$scan_enable eq "NULL"} {
            set scan_enable [[$inst findITerm SE] getNet]
        }
    } elseif {[regexp {^DFFASR} $master_name]} {
        set kind clear
    } else {
        continue
    }
    set name [$inst getName]
    if {[string match $off_chain $name]} {
        lappend skipped $name
        continue
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {![dict exists $chain_ports $clock]} {
        error "scan: $name is clocked by '$clock', which has no chains"
    }
    dict lappend elements $clock [list $name {*}[center [$inst getBBox]] $kind 1]
}

# Tile chains, with the lengths that the tile's stitch reported
set tile_chains {}
set tile_lengths {}
set tile_report $root/build/pme_tile/3_place_scan.txt
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pme_tile"} {
        continue
    }
    if {![llength $tile_lengths]} {
        set file [open $tile_report]
        foreach line [split [read $file] \n] {
            if {[regexp {^chain (\d+) \S+ length (\d+)} $line -> index length]} {
                dict set tile_lengths $index $length
            }
        }
        close $file
    }
    dict for {index length} $tile_lengths {
        lassign [center [[$inst findITerm "scan_in\[$index\]"] getBBox]] x y
        lappend tile_chains [list "[$inst getName]/$index" $x $y tile $length]
    }
}

proc port_point {port} {
    center [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
}

proc nearer {x y first second} {
    expr {abs([lindex $first 1] - $x) + abs([lindex $first 2] - $y)
        - abs([lindex $second 1] - $x) - abs([lindex $second 2] - $y)}
}

# Banded order
# Items are cut into bands of about two pitches and taken along each band,
# turning at its end. The bands run north, or south when the order is reversed.
proc bands {items reverse} {
    if {[llength $items] < 2} {
        return $items
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set y0 [tcl::mathfunc::min {*}$ys]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0)}]
    set band [expr {max(1.0, sqrt(2.0 * $width * $height / [llength $items]))}]
    set groups [dict create]
    foreach item $items {
        dict lappend groups [expr {int(([lindex $item 2] - $y0) / $band)}] $item
    }
    set order {}
    set east 1
    foreach key [lsort -integer [expr {$reverse ? "-decreasing" : "-increasing"}] [dict keys $groups]] {
        lappend order {*}[lsort -real -index 1 [expr {$east ? "-increasing" : "-decreasing"}] [dict get $groups $key]]
        set east [expr {!$east}]
    }
    return $order
}

# A stripe runs north through its west half and back south through its east
# half, so that it starts and ends on the same edge.
proc stripe_order {items} {
    set sorted [lsort -real -index 1 $items]
    set half [expr {[llength $sorted] / 2}]
    concat [bands [lrange $sorted 0 [expr {$half - 1}]] 0] [bands [lrange $sorted $half end] 1]
}

# Stripes of the given sizes, west to east
proc stripes {items sizes} {
    set sorted [lsort -real -index 1 $items]
    set result {}
    set start 0
    foreach size $sizes {
        lappend result [stripe_order [lrange $sorted $start [expr {$start + $size - 1}]]]
        incr start $size
    }
    return $result
}

proc shares {total count} {
    set sizes {}
    for {set index 0} {$index < $count} {incr index} {
        lappend sizes [expr {($total * ($index + 1)) / $count - ($total * $index) / $count}]
    }
    return $sizes
}

# Chain orders
set orders [dict create]
dict for {clock ports} $chain_ports {
    set flops [dict get $elements $clock]
    set count [llength $ports]
    if {$clock ne "core_clk" || ![llength $tile_chains]} {
        set segments [stripes $flops [shares [llength $flops] $count]]
        foreach port $ports segment $segments {
            dict set orders $port $segment
        }
        continue
    }

    # Tile chains go round the spine: the north row west to east along its
    # south edge, then the south row east to west. Runs of four make the core
    # chains, and each continues through the top's flops of the stripe at its
    # own place. The RTL already carries each run from its scan_in port
    # through two head stages, in this order, so the stitch only checks it.
    set north {}
    set south {}
    foreach chain $tile_chains {
        if {[regexp {u_tile_(\d+)/} [lindex $chain 0] -> tile] && $tile < 6} {
            lappend north $chain
        } else {
            lappend south $chain
        }
    }
    set loop [concat [lsort -real -index 1 $north] [lsort -real -decreasing -index 1 $south]]
    if {[llength $loop] != $count * $tiles_per_chain} {
        error "scan: [llength $loop] tile chains for $count core chains"
    }

    # Spare flops are dealt out evenly over the chains, west to east with the
    # chains' stripes. Left to the stripes, the dense groups at the west end
    # would all land on the few chains whose stripes lie there.
    set spares [lmap flop $flops {expr {[string match $spare_flops [lindex $flop 0]] ? $flop : [continue]}}]
    set flops [lmap flop $flops {expr {[string match $spare_flops [lindex $flop 0]] ? [continue] : $flop}}]

    # Each core chain ends on two of the top's flops beside its port, so that
    # the long wire from its stripe to the port runs between flops, with the
    # whole period. Ended on its stripe, a chain missed the func budget of
    # scan_out by up to 11 ps, and ended on a tile by up to 87 ps, because the
    # tile's scan_out leaves 220 ps after its clock.
    set tails [dict create]
    # The nearest are sought among the westmost flops, eight for each pick.
    set west [lrange [lsort -real -index 1 $flops] 0 [expr {8 * $edge_flops * $count - 1}]]
    foreach port $ports {
        lassign [port_point "scan_out\[$port\]"] px py
        set west [lsort -real -command [list nearer $px $py] $west]
        dict set tails $port [lreverse [lrange $west 0 [expr {$edge_flops - 1}]]]
        set west [lrange $west $edge_flops end]
    }
    set reserved [dict create]
    foreach picked [dict values $tails] {
        foreach flop $picked {
            dict set reserved [lindex $flop 0] 1
        }
    }
    set flops [lmap flop $flops {expr {[dict exists $reserved [lindex $flop 0]] ? [continue] : $flop}}]

    set runs {}
    set places {}
    set total [expr {[llength $flops] + [llength $spares] + ($head_stages + $edge_flops) * $count}]
    for {set index 0} {$index < $count} {incr index} {
        set run [lrange $loop [expr {$index * $tiles_per_chain}] [expr {($index + 1) * $tiles_per_chain - 1}]]
        lappend runs $run
        set x [expr {([lindex $run 0 1] + [lindex $run end 1]) / 2.0}]
        lappend places [list $index $x]
        foreach chain $run {
            incr total [lindex $chain 4]
        }
    }

    # Top segments fill each chain up to the mean length
    set sizes [dict create]
    set targets [shares $total $count]
    foreach place $places target $targets {
        set index [lindex $place 0]
        set length 0
        foreach chain [lindex $runs $index] {
            incr length [lindex $chain 4]
        }
        dict set sizes $index [expr {$target - $length - $head_stages - $edge_flops}]
    }
    set by_place [lsort -real -index 1 $places]
    set spare_sizes [shares [llength $spares] $count]
    set spare_segments [stripes $spares $spare_sizes]
    set sizes_by_place [lmap place $by_place spare_size $spare_sizes {
        expr {[dict get $sizes [lindex $place 0]] - $spare_size}
    }]
    set segments [stripes $flops $sizes_by_place]
    foreach place $by_place segment $segments spare_segment $spare_segments {
        set index [lindex $place 0]
        set port [lindex $ports $index]
        if {[llength $spare_segment]} {
            set segment [stripe_order [concat $segment $spare_segment]]
        }
        dict set orders $port [concat [lindex $runs $index] $segment [dict get $tails $port]]
    }
    if {[llength $spares]} {
        puts "scan: [llength $spares] spare flops dealt out as [join $spare_sizes {, }] over the chains west to east"
    }
}

# Stitching
# The scan mux of a flop with a clear is an AO22 fed by scan_en and its
# inverse, because the library has no two-input mux.
set ties_removed 0
set hop_buffers 0
set long_hop 8.0
set muxes 0
set scan_nets 0
set scan_enable_inverse NULL
proc scan_enable_inverse {x y} {
    if {$::scan_enable_inverse eq "NULL"} {
        set inverter [new_cell $::inverter_master scan_en_inverter $x $y]
        [$inverter findITerm A] connect $::scan_enable
        set ::scan_enable_inverse [odb::dbNet_create $::block scan_en_n]
        [$inverter findITerm Y] connect $::scan_enable_inverse
    }
    return $::scan_enable_inverse
}

proc chain_input {element} {
    lassign $element name x y kind
    if {$kind eq "tile"} {
        lassign [split $name /] tile index
        return [[$::block findInst $tile] findITerm "scan_in\[$index\]"]
    }
    set flop [$::block findInst $name]
    if {$kind eq "scan"} {
        return [$flop findITerm SI]
    }
    set data [$flop findITerm D]
    set data_net [$data getNet]
    $data disconnect
    set mux [new_cell $::mux_master scan_mux_$::muxes [expr {round($x)}] [expr {round($y)}]]
    set mux_net [odb::dbNet_create $::block scan_mux_data_$::muxes]
    incr ::muxes
    [$mux findITerm A1] connect $data_net
    [$mux findITerm A2] connect [scan_enable_inverse [expr {round($x)}] [expr {round($y)}]]
    [$mux findITerm B2] connect $::scan_enable
    [$mux findITerm Y] connect $mux_net
    $data connect $mux_net
    return [$mux findITerm B1]
}

proc chain_output {element} {
    lassign $element name
    if {[lindex $element 3] eq "tile"} {
        lassign [split $name /] tile index
        return [output_net [[$::block findInst $tile] findITerm "scan_out\[$index\]"]]
    }
    return [output_net [[$::block findInst $name] findITerm QN]]
}

# A long hop gets a buffer beside the flop that drives it, so that its wire
# stays off the functional net. Unbuffered, a 38 um hop from a flop on the
# tile's worst path took 35 ps from it.
proc hop_net {net x y hop} {
    if {$hop <= $::long_hop * $::dbu} {
        return $net
    }
    set buffer [new_cell $::buffer_master scan_hop_buffer_$::hop_buffers [expr {round($x)}] [expr {round($y)}]]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $::block scan_hop_$::hop_buffers]
    [$buffer findITerm Y] connect $net
    incr ::hop_buffers
    return $net
}


# The RTL's run of a core chain must be the stitch's: scan_in[port] reaches
# the first tile chain through the head stages, and each tile chain feeds the
# next, through buffers and inverters at most.
proc source_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc check_run {port run} {
    set previous ""
    foreach element $run {
        lassign [split [lindex $element 0] /] tile index
        set source [source_of [[$::block findInst $tile] findITerm "scan_in\[$index\]"]]
        if {$previous eq ""} {
            set good [string match scan_head* $source]
        } else {
            set good [expr {$source eq $previous}]
        }
        if {!$good} {
            error "scan: chain $port reaches $tile/scan_in\[$index\] from '$source', not as the RTL's run should"
        }
        set previous "$tile/scan_out\[$index\]"
    }
    set last [[$::block findInst $tile] findITerm "scan_out\[$index\]"]
    if {[$last getNet] ne "NULL" && [llength [[$last getNet] getITerms]] > 1} {
        error "scan: the end of chain $port's tile run, $tile/scan_out\[$index\], already has loads"
    }
}

set report [open $results/3_place_scan.txt w]
dict for {clock ports} $chain_ports {
    foreach port $ports {
        set order [dict get $orders $port]
        lassign [port_point "scan_in\[$port\]"] x y
        set length 0
        set wire 0
        set from_flop 0
        set inverting 0

        if {[lindex $order 0 3] eq "tile"} {
            # The RTL's part: head stages and a run of tile chains
            set run [lrange $order 0 [expr {$tiles_per_chain - 1}]]
            set order [lrange $order $tiles_per_chain end]
            check_run $port $run
            set length $head_stages
            foreach element $run {
                lassign [split [lindex $element 0] /] tile index
                set inst [$block findInst $tile]
                lassign [center [[$inst findITerm "scan_in\[$index\]"] getBBox]] ex ey
                set wire [expr {$wire + abs($ex - $x) + abs($ey - $y)}]
                lassign [center [[$inst findITerm "scan_out\[$index\]"] getBBox]] x y
                incr length [lindex $element 4]
                incr inverting [lindex $element 4]
            }
            set net [chain_output [lindex $run end]]
        } else {
            # scan_in through a buffer of its own
            set in_port [$block findBTerm "scan_in\[$port\]"]
            set in_net [$in_port getNet]
            if {$in_net eq "NULL"} {
                set in_net [odb::dbNet_create $block "scan_in\[$port\]"]
                $in_port connect $in_net
            }
            set buffer [new_cell $buffer_master scan_in_buffer_$port $x $y]
            [$buffer findITerm A] connect $in_net
            set net [odb::dbNet_create $block scan_in_$port]
            [$buffer findITerm Y] connect $net
            # Repair took the buffer of a short chain head away, and sign-off
            # wants one at every port.
            $buffer setDoNotTouch 1
        }

        foreach element $order {
            set input [chain_input $element]
            release $input
            lassign $element name ex ey
            set hop [expr {abs($ex - $x) + abs($ey - $y)}]
            set wire [expr {$wire + $hop}]

            if {$from_flop} {
                set net [hop_net $net $x $y $hop]
            }
            $input connect $net
            set from_flop [expr {[lindex $element 3] ne "tile"}]
            if {[lindex $element 3] eq "tile"} {
                # A tile chain leaves from its own scan_out pin.
                lassign [split $name /] tile index
                lassign [center [[[$block findInst $tile] findITerm "scan_out\[$index\]"] getBBox]] ex ey
            }
            set x $ex
            set y $ey
            incr length [lindex $element 4]
            incr inverting [lindex $element 4]
            set net [chain_output $element]
        }

        # scan_out: the tie behind the port, or behind its port buffer, goes
        lassign [port_point "scan_out\[$port\]"] px py
        set hop [expr {abs($px - $x) + abs($py - $y)}]
        set wire [expr {$wire + $hop}]
        if {$from_flop} {
            set net [hop_net $net $x $y $hop]
        }
        set out_port [$block findBTerm "scan_out\[$port\]"]
        set out_net [$out_port getNet]
        set driver [driver_of $out_net]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set input [[$driver getInst] findITerm A]
            release $input
            $input connect $net
        } else {
            if {$driver ne "NULL"} {
                set tie [$driver getInst]
                $driver disconnect
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                    incr ties_removed
                }
            }
            set buffer [new_cell $buffer_master scan_out_buffer_$port $px $py]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $out_net
        }

        set tiles {}
        foreach element [dict get $orders $port] {
            if {[lindex $element 3] eq "tile"} {
                lappend tiles [lindex $element 0]
            }
        }
        set line [format "chain %d %s length %d inverted %d wire %.0f um" $port $clock $length \
            [expr {$inverting % 2}] [expr {double($wire) / $dbu}]]
        if {[llength $tiles]} {
            append line " tiles [join $tiles ,]"
        }
        puts "scan: $line"
        puts $report $line
    }
}
close $report

# Supplies of the new buffers, muxes and inverter
global_connect

# Ties left on scan inputs
set left 0
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] ne "NULL"} {
        set driver [driver_of [$si getNet]]
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            incr left
        }
    }
}
if {$left} {
    error "scan: $left scan inputs are still tied"
}
puts "scan: $muxes scan muxes, $hop_buffers hop buffers, $ties_removed ties removed, off the chains: [join $skipped {, }]"
