# Checks of the saved stage that LEVEL and STAGE name
source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]

set faults {}
read_views $corners $macro_views
read_db $results/$::env(STAGE).odb

# Constraints that match nothing
# The stock queries only warn about a pattern that finds nothing, so they are
# wrapped while the constraints are read.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query plain_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [plain_QUERY {*}$args]
        if {![llength $found]} {
            lappend ::faults "constraint: QUERY $args matches nothing"
        }
        return $found
    }]
}
read_constraints
foreach query $queries {
    rename $query {}
    rename plain_$query $query
}

# Unconstrained endpoints
# Timing is updated first, so that the report holds check_setup's own findings
# and not the library notes of the first update.
sta::worst_slack -max
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops > $results/check_setup.txt
set report [open $results/check_setup.txt]
foreach line [split [read $report] \n] {
    if {[string trim $line] ne ""} {
        lappend faults "timing: $line"
    }
}
close $report

# Macros
# Each is placed and fixed, inside the core, on the manufacturing grid, and
# clear of every other macro.
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro: $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro: $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro: $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
                && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend faults "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# Supplies
# Every supply pin is on a supply net, and each net's grid is whole.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "supply: $net grid: $message"
    }
}

# Any fault fails the run
foreach fault $faults {
    puts $fault
}
puts "check $::env(LEVEL) $::env(STAGE): [llength $faults] faults"
if {[llength $faults]} {
    error "$::env(LEVEL) $::env(STAGE) fails its checks"
}
