# Clock pins of hardened blocks kept together, after the tree is built
# The tree builder takes each tile's clock pin as a sink with the tile's own
# tree behind it and gives every tile a leaf of its own, at whatever depth
# that leaf falls. The twelve tiles of one tree came 57 ps apart at SS, and
# a return path from a late tile carried hold cells that cost the top its
# worst setup slack. A block whose clock pin arrives at SS more than
# cts_block_margin before the mean of the blocks' pins gets one more
# cts_macro_pad in front of that pin, in each of up to cts_macro_passes
# passes.
set block_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $cts_blocks} {
        lappend block_pins [$inst findITerm $cts_block_clock_pin]
    }
}

set block_pads 0
for {set pass 0} {$pass < $cts_macro_passes} {incr pass} {
    estimate_parasitics -placement
    set arrivals {}
    foreach pin $block_pins {
        lappend arrivals [get_property [get_pins [[$pin getInst] getName]/$cts_block_clock_pin] arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set padded 0
    foreach pin $block_pins arrival $arrivals {
        if {$arrival >= $mean - $cts_block_margin} {
            continue
        }
        set inst [$pin getInst]
        set name [$inst getName]_clock_pad_[incr block_pads]
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cts_macro_pad] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$pad findITerm A] connect [$pin getNet]
        $pin disconnect
        $pin connect $net
        [$pad findITerm Y] connect $net
        set box [$pin getBBox]
        $pad setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $pad setPlacementStatus PLACED
        puts [format "block clocks: %s at %.1f ps against %.1f ps, gets %s" [$inst getName] $arrival $mean $cts_macro_pad]
        incr padded
    }
    if {!$padded} {
        break
    }
    detailed_placement
}
estimate_parasitics -placement
set arrivals [lmap pin $block_pins {
    get_property [get_pins [[$pin getInst] getName]/$cts_block_clock_pin] arrival_max_rise
}]
puts [format "block clocks: %d pins at %.1f to %.1f ps, %d pads" [llength $block_pins] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $block_pads]
