# Flat timing of pme_top with its twelve tiles, one corner and one mode a session
source [file join [file dirname [info script]] .. common platform.tcl]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flat timing: $name is not set"
    }
    return $::env($name)
}

set faults {}
proc verdict {passed label text} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $label: $text"
    if {!$passed} {
        lappend ::faults $label
    }
}

set corner [setting FLAT_CORNER]
set tags {slow SS fast FF}
if {![dict exists $tags $corner]} {
    error "flat timing: FLAT_CORNER is $corner, not slow or fast"
}
set tag [dict get $tags $corner]
set mode [setting FLAT_MODE]
if {$mode ni {func shift}} {
    error "flat timing: FLAT_MODE is $mode, not func or shift"
}
set clocks [setting FLAT_CLOCKS]
if {$clocks ni {propagated ideal}} {
    error "flat timing: FLAT_CLOCKS is $clocks, not propagated or ideal"
}
set top_netlist [setting FLAT_TOP_NETLIST]
set tile_netlist [setting FLAT_TILE_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set tile_spef [setting FLAT_TILE_SPEF]
set report [setting FLAT_REPORT]
set path_count 3
set label "$mode $tag"

puts "flat timing of pme_top in $mode at $tag ($corner), clocks $clocks"
puts "top: $top_netlist, SPEF $top_spef"
puts "tile: $tile_netlist, SPEF $tile_spef"

# Inputs
# SPEF is left out only by name (none), for trials on placed netlists, and
# the run then says that its wires count as zero.
set inputs [list $top_netlist $tile_netlist]
set parasitics [expr {$top_spef ne "none" || $tile_spef ne "none"}]
if {$parasitics} {
    lappend inputs $top_spef $tile_spef
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "FAIL inputs: $file cannot be read"
        error "flat timing: missing input"
    }
}
if {!$parasitics} {
    puts "NOTE no SPEF read: every wire counts as zero, so these figures are no sign-off figures"
}
if {$clocks eq "ideal"} {
    puts "NOTE clocks are ideal: no clock tree latency or skew is timed"
}

# Views
# Only Liberty is read, so the tile links as its netlist and never as its
# own timing view.
foreach file [cell_libraries $tag] {
    read_liberty $file
}
foreach sram {fakeram_256x64 fakeram7_256x256} {
    read_liberty $platform/lib/NLDM/$sram.lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design pme_top

# Tiles
set handle [open $top_netlist]
set text [read $handle]
close $handle
set tiles [lsort -dictionary [lmap {line name} [regexp -all -inline -line {^\s*pme_tile\s+(\S+)\s*\(} $text] {set name}]]
unset text
verdict [expr {[llength $tiles] == 12}] tiles "[llength $tiles] instances of pme_tile ([join $tiles {, }]), 12 expected"

# Parasitics and constraints
# The top's SPEF is read again after the constraints, because their output
# loads are timed wrongly until it is.
if {$parasitics} {
    read_spef $top_spef
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
}
set ::env(SIGNOFF_MODE) $mode
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $root/constraints/pme_top.sdc
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}
if {$parasitics} {
    read_spef $top_spef
}

# A first timing update keeps the library notes out of the reports below.
sta::worst_slack -max

# Annotation
# Nets driven by tie cells are constant and left out.
if {$parasitics} {
    set listing [file rootname $report]_unannotated.txt
    report_parasitic_annotation -report_unannotated > $listing
    set handle [open $listing]
    set missing {}
    set constants 0
    foreach line [split [read $handle] \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        if {[string first / $name] >= 0} {
            set pin [get_pins $name]
            set master [get_property [get_cells -of_objects $pin] ref_name]
        } else {
            set pin [get_ports $name]
            set master ""
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            continue
        }
        if {[string match TIE* $master]} {
            incr constants
        } else {
            lappend missing $name
        }
    }
    close $handle
    verdict [expr {![llength $missing]}] annotation \
        "[llength $missing] loaded nets without parasitics[expr {[llength $missing] ? ", such as [lrange $missing 0 2]" : ""}], $constants constant nets from tie cells left out"
} else {
    puts "NOTE annotation: not judged, no SPEF read"
}

# Clocks
set registers [all_registers]
set clocked {}
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock] {
        dict set clocked [get_full_name $cell] 1
    }
}
set unclocked {}
foreach cell $registers {
    if {![dict exists $clocked [get_full_name $cell]]} {
        lappend unclocked [get_full_name $cell]
    }
}
verdict [expr {![llength $unclocked]}] clocks \
    "[llength $unclocked] of [llength $registers] registers without a clock[expr {[llength $unclocked] ? ", such as [lrange $unclocked 0 1]" : ""}]"

set setup_listing [file rootname $report]_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $setup_listing
set handle [open $setup_listing]
set lines [lsearch -all -inline -not -regexp [split [read $handle] \n] {^\s*$}]
close $handle

# Input ports that reach no register or output are the interface's unused
# bits, which the top's own sign-off lists as unread. check_setup counts
# them among the unconstrained endpoints; they are left out here, by name,
# and counted. A summary line stays a finding unless every name under it
# was left out.
set findings {}
set unread {}
set pending_summary ""
set kept_under_summary 0
foreach line $lines {
    if {[regexp {^\s+(\S+)} $line -> name]} {
        set port [get_ports -quiet $name]
        set reached {}
        if {[llength $port] && [get_property $port direction] eq "input"} {
            foreach pin [get_fanout -from $port -endpoints_only] {
                if {[get_full_name $pin] ne $name} {
                    lappend reached $pin
                }
            }
        }
        if {[llength $port] && [get_property $port direction] eq "input" && ![llength $reached]} {
            lappend unread $name
            continue
        }
        incr kept_under_summary
        lappend findings $line
        continue
    }
    if {$pending_summary ne "" && $kept_under_summary} {
        lappend findings $pending_summary
    }
    set pending_summary $line
    set kept_under_summary 0
}
if {$pending_summary ne "" && ($kept_under_summary || ![llength $unread])} {
    lappend findings $pending_summary
}
if {[llength $unread]} {
    puts "NOTE [llength $unread] unread input ports left out of check_setup's findings, such as [lrange $unread 0 2]"
}
verdict [expr {![llength $findings]}] constrained \
    "[llength $findings] lines from check_setup[expr {[llength $findings] ? ", first '[lindex $findings 0]'" : ""}]"

# Setup and hold
foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    set count [sta::endpoint_violation_count $side]
    verdict [expr {$worst >= 0.0}] "$check $label" \
        [format "worst slack %.1f ps, TNS %.1f ps, %d endpoints below zero" $worst $total $count]
    with_output_to_variable text {report_checks -path_delay $side -group_path_count $path_count -format end -digits 1}
    foreach line [split $text \n] {
        if {[regexp {group (.*)$} $line -> group]} {
            puts "  $check, $group:"
        } elseif {[regexp {\((MET|VIOLATED)\)$} $line]} {
            puts "    [string trim $line]"
        }
    }
}

# Settling of scan_en
# In shift the longest delay from the port to a timed pin at SS, and the
# shortest at FF, bound when scan_en may change ahead of a capture edge.
# scan_en has a budget against each clock, and the paths from one clock's
# budget into the other clock's flops only carry the crossing bound. They
# are left out, since the same pins are timed against their own clock.
if {$mode eq "shift"} {
    set side [expr {$corner eq "slow" ? "max" : "min"}]
    set ends {}
    set port_arrivals {}
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $side \
            -group_path_count 1000000 -endpoint_path_count 1] {
        set clock [get_full_name [get_property $path startpoint_clock]]
        if {$clock ne [get_full_name [get_property $path endpoint_clock]]} {
            continue
        }
        if {![dict exists $port_arrivals $clock]} {
            dict set port_arrivals $clock [get_property [lindex [get_property $path points] 0] arrival]
        }
        set delay [expr {[get_property $path arrival] - [dict get $port_arrivals $clock]}]
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $ends $end] || ($side eq "max" ? $delay > [lindex [dict get $ends $end] 0] \
                : $delay < [lindex [dict get $ends $end] 0])} {
            dict set ends $end [list $delay $slack]
        }
    }
    if {![dict size $ends]} {
        verdict 0 "scan_en $label" "no timed path from scan_en"
    } else {
        set ranked [lsort -real -index 1 [lmap {end figures} $ends {list $end {*}$figures}]]
        set extreme [lindex $ranked [expr {$side eq "max" ? "end" : 0}]]
        set worst [tcl::mathfunc::min {*}[lmap item $ranked {lindex $item 2}]]
        puts [format "scan_en %s: %d endpoints, %s delay from the port %.1f ps (%s), worst %s slack %.1f ps" \
            $label [dict size $ends] [expr {$side eq "max" ? "longest" : "shortest"}] [lindex $extreme 1] \
            [lindex $extreme 0] [expr {$side eq "max" ? "setup" : "hold"}] $worst]
    }
}

# Report
set handle [open $report w]
puts $handle "flat timing of pme_top in $mode at $tag, clocks $clocks, parasitics [expr {$parasitics ? "read" : "none"}]"
close $handle
report_checks -path_delay max -group_path_count $path_count -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count $path_count -fields {slew cap fanout} -digits 1 >> $report

puts "flat timing $label: [expr {[llength $faults] ? "FAIL ([join $faults {, }])" : "PASS"}][expr {$parasitics ? "" : ", without parasitics"}]"
if {[llength $faults]} {
    error "flat timing $label fails"
}
