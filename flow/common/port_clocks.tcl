# Port registers kept together, after the tree is built
# Registers on port paths must be clocked within 5% of the period of their
# mean, and some leaves of the tree come out early: part of the field output
# head came 48 ps before the mean and failed the port skew. A clock buffer or
# gate whose port registers arrive at SS more than cts_port_margin before the
# mean of their clock's port registers gets one more cts_macro_pad in front of
# its clock input, in each of up to cts_macro_passes passes.
# The scan inputs and outputs count as well, because sign-off times them in
# func too. Their head flops set the port skew of releases 1.1 and 1.2.
set port_inputs {}
foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_en|test_mode)} [get_full_name $port]]} {
        lappend port_inputs $port
    }
}
set port_outputs [all_outputs]
set port_registers {}
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat] {
    dict set port_registers [get_name [get_property $pin instance]] 1
}
foreach pin [get_fanin -to $port_outputs -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
        dict set port_registers [get_name [get_property $pin instance]] 1
    }
}

# Port flops by clock, and by the clock buffer or gate that drives them
set port_groups {}
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set name [get_full_name $cell]
        set inst [sta::sta_to_db_inst $cell]
        if {![dict exists $port_registers $name] || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set driver NULL
        set net [[$inst findITerm CLK] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        dict lappend port_groups [get_name $clock] [list $name $driver]
    }
}

# Late port leaves hung one level higher
# A leaf that the builder hung deep in the tree can clock its port registers
# far after their mean (part of the stream input came 50 ps late at sign-off),
# and a pad can only make a leaf later. A clock buffer or gate whose port
# registers arrive more than cts_port_margin after the mean takes its clock
# from the net above its parent buffer instead, once a pass. The move stays
# below the nearest clock gate and close to the leaf. Hanging late leaves
# beside on-time ones elsewhere was tried first; it took wires of up to 81 um
# to a loaded buffer, and one scan input then missed hold in sign-off.
proc port_arrivals {members} {
    set arrivals {}
    set by_driver {}
    foreach member $members {
        lassign $member name driver
        set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
        lappend arrivals $arrival
        if {$driver ne "NULL"} {
            dict lappend by_driver $driver $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set driver_means {}
    dict for {driver values} $by_driver {
        dict set driver_means $driver [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return [list $mean $driver_means]
}

proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set port_moves 0
for {set pass 0} {$pass < $cts_macro_passes} {incr pass} {
    set moved 0
    dict for {clock members} $port_groups {
        lassign [port_arrivals $members] mean driver_means
        dict for {driver driver_mean} $driver_means {
            if {$driver_mean <= $mean + $cts_port_margin} {
                continue
            }
            set input [clock_input $driver]
            set parent [net_driver [$input getNet]]
            if {$parent eq "NULL" || [string match ICG* [[$parent getMaster] getName]]} {
                continue
            }
            set above [[clock_input $parent] getNet]
            if {[net_driver $above] eq "NULL"} {
                continue
            }
            $input disconnect
            $input connect $above
            incr moved
            puts [format "port clocks: %s at %.1f ps against %.1f ps of %s, moved above %s" \
                [$driver getName] $driver_mean $mean $clock [$parent getName]]
        }
    }
    incr port_moves $moved
    if {!$moved} {
        break
    }
    estimate_parasitics -placement
}
puts "port clocks: $port_moves late leaves moved"

set port_pads 0
for {set pass 0} {$pass < $cts_macro_passes} {incr pass} {
    set padded 0
    dict for {clock members} $port_groups {
        lassign [port_arrivals $members] mean driver_means
        dict for {driver driver_mean} $driver_means {
            if {$driver_mean >= $mean - $cts_port_margin} {
                continue
            }
            set input [clock_input $driver]
            set tree_net [$input getNet]
            set name [$driver getName]_port_pad_[incr port_pads]
            set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cts_macro_pad] $name]
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            $input disconnect
            [$pad findITerm A] connect $tree_net
            [$pad findITerm Y] connect $net
            $input connect $net
            $pad setLocation {*}[$driver getLocation]
            $pad setPlacementStatus PLACED
            puts [format "port clocks: %s at %.1f ps against %.1f ps of %s, gets %s" \
                [$driver getName] $driver_mean $mean $clock $cts_macro_pad]
            incr padded
        }
    }
    if {!$padded} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "port clocks: $port_pads pads"
