# Scan flops
# Each plain flop becomes its scan twin under the same name. SE goes to
# scan_en. SI waits on a tie until the chains are stitched after placement.
# A synchronizer's first stage stays plain and off the chains, so that it
# feeds its second stage and nothing else. The head stages of the top's scan
# path are already in the RTL's chains and stay plain too.
set plain_flops {{*sync.stage1$*} {scan_head*}}
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_low_cell] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    set name [$inst getName]
    set plain [expr {$twin eq "NULL"}]
    foreach pattern $plain_flops {
        if {[string match $pattern $name]} {
            set plain 1
        }
    }
    if {$plain} {
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $tie_net
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

# One tie cell for each SI, so the tie net neither pulls the flops together
# nor needs a buffer tree.
set tie_library [get_name [get_property [lindex [get_lib_cells $tie_low_cell] 0] library]]
repair_tie_fanout $tie_library/$tie_low_cell/L
