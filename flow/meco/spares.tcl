# ERROR_LINE on the spare cells of the leakage ECO database: each cell of the
# synthesized logic takes the nearest free spare of its master, its pins go on
# the frozen nets that frozen_nets.tcl found, and the read data registers'
# D pins move onto the joins. No cell is added, removed or moved.
source [file join [file dirname [info script]] .. pme_top setup.tcl]
source $root/flow/meco/setup.tcl

read_views {{slow SS}} $macro_views
read_db $base/6_final.odb
set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Frozen nets
set frozen [dict create]
set joins [dict create]
set file [open $results/frozen_nets.txt]
foreach line [split [read $file] \n] {
    if {$line eq ""} {
        continue
    }
    lassign $line kind port net register
    set bus [regsub {\[([0-9]+)\]$} $port {_\1}]
    if {$kind eq "join"} {
        regexp {\[([0-9]+)\]$} $port -> bit
        dict set joins $bit [list $net $register]
    }
    dict set frozen $port $net
    dict set frozen $bus $net
}
close $file

# Synthesized logic
# The netlist is the synthesis tool's plain structural Verilog: one module,
# cells with named pin connections and no assign.
set text [read [open $logic_netlist]]
if {[regexp {\massign\M} $text]} {
    error "spares: $logic_netlist has an assign, which no spare can take"
}
set cells {}
foreach {all master name body} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(([^;]*)\);} $text] {
    if {$master in {module input output wire}} {
        continue
    }
    set pins {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
        lappend pins $pin [string map {\\ {} " " {}} $net]
    }
    lappend cells [list [string trimleft $name \\] $master $pins]
}
puts "spares: [llength $cells] cells in $logic_netlist"

# Spare master of a synthesized one
# The plain flop of synthesis stands for its scan twin, the spare flop,
# whose QN is the same inverted output.
proc spare_master {master} {
    set twin [scan_twin [$::database findMaster $master]]
    expr {$twin eq "NULL" ? $master : [$twin getName]}
}

# Free spares by master, with their places
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set free [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> group type index]} {
        continue
    }
    if {$type eq "tie"} {
        continue
    }
    set tie_net [$block findNet spare_${group}_tie_low]
    set taken 0
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && [$iterm getNet] ne $tie_net} {
            set taken 1
        }
        if {[$iterm isOutputSignal] && $pin ne "QN" && [$iterm getNet] ne "NULL"} {
            set taken 1
        }
    }
    if {!$taken} {
        dict lappend free [[$inst getMaster] getName] [list $inst {*}[center $inst] $type $group]
    }
}

# Places of the frozen pins on each net
proc net_points {net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        error "spares: no net $net_name"
    }
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend points [expr {$found ? [list $x $y] : [center [$iterm getInst]]}]
        }
    }
    return $points
}

# Nets of the logic
# An input port is a frozen net, an output port the D pin of its read data
# register, and any other net is new.
set frozen_point [dict create]
dict for {port net} $frozen {
    if {[llength [set points [net_points $net]]]} {
        dict set frozen_point $port [lindex $points 0]
    }
}
dict for {bit entry} $joins {
    lassign $entry net register
    set inst [$block findInst $register]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $register]]
    }
    dict set frozen_point read_data_d_$bit [center $inst]
    dict set join_register read_data_d_$bit $inst
}

proc mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Placement by rounds
# A cell with frozen pins goes to their mean, because the frozen paths are
# the tight ones: a join placed at the mean of all its pins sat between its
# read data register at the west edge and the new flops 50 um east, and its
# read path lost 197 ps at SS. Any other cell goes to the mean of the cells
# that it connects to, as placed in the round before. Each round takes the
# nearest free spare of its master for each cell, the joins first and then
# the cells with the most frozen pins.
set place [dict create]
for {set round 0} {$round < 4} {incr round} {
    set net_points [dict create]
    foreach cell $cells {
        lassign $cell name master pins
        if {![dict exists $place $name]} {
            continue
        }
        foreach {pin net} $pins {
            if {$pin ne "CLK"} {
                dict lappend net_points $net [lrange [dict get $place $name] 1 2]
            }
        }
    }
    set wanted {}
    foreach cell $cells {
        lassign $cell name master pins
        set fixed {}
        set neighbours {}
        set join 0
        foreach {pin net} $pins {
            if {$pin eq "CLK"} {
                continue
            }
            if {[dict exists $frozen_point $net]} {
                lappend fixed [dict get $frozen_point $net]
            } elseif {[dict exists $net_points $net]} {
                lappend neighbours {*}[dict get $net_points $net]
            }
            if {[regexp {^read_(value|data_d)_} $net]} {
                set join 1
            }
        }
        if {[llength $fixed]} {
            set target [mean $fixed]
        } elseif {[llength $neighbours]} {
            set target [mean $neighbours]
        } else {
            set target [mean [dict values $frozen_point]]
        }
        lappend wanted [list $name $master {*}$target [llength $fixed] $join]
    }
    set taken [dict create]
    set place [dict create]
    foreach entry [lsort -integer -decreasing -index 5 [lsort -integer -decreasing -index 4 $wanted]] {
        lassign $entry name master x y
        set best {}
        set best_distance 1e30
        set spares {}
        if {[dict exists $free [spare_master $master]]} {
            set spares [dict get $free [spare_master $master]]
        }
        foreach spare $spares {
            lassign $spare inst sx sy
            if {[dict exists $taken [$inst getName]]} {
                continue
            }
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance < $best_distance} {
                set best $spare
                set best_distance $distance
            }
        }
        if {$best eq {}} {
            error "spares: no free [spare_master $master] left for $name"
        }
        dict set taken [[lindex $best 0] getName] 1
        dict set place $name [list [lindex $best 0] [lindex $best 1] [lindex $best 2] $x $y]
    }
}

# Nets of the spares
# A net that a spare flop drives is that flop's scan chain net, which keeps
# its chain load. Constant 0 stays on the group's tie net.
set net_of [dict create]
foreach cell $cells {
    lassign $cell name master pins
    set inst [lindex [dict get $place $name] 0]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set net_of $net [$iterm getNet]
        }
    }
}
proc db_net {net} {
    if {[dict exists $::net_of $net]} {
        return [dict get $::net_of $net]
    }
    if {[dict exists $::frozen $net]} {
        set found [$::block findNet [dict get $::frozen $net]]
    } else {
        set found [odb::dbNet_create $::block meco_[regsub -all {[^A-Za-z0-9_]} $net _]]
    }
    dict set ::net_of $net $found
    return $found
}

# Connections
# Spares, ties and tie nets are dont_touch, which the edits lift and put back.
set touched [dict create]
set type_counts [dict create]
set distances {}
foreach cell $cells {
    lassign $cell name master pins
    lassign [dict get $place $name] inst x y wanted_x wanted_y
    regexp {^spare_[0-9]+_([a-z0-9]+)_} [$inst getName] -> type
    dict incr type_counts $type
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$pin eq "CLK"} {
            set clock [$iterm getNet]
            if {$clock eq "NULL" || ![string match *core_clk* [$clock getName]]} {
                error "spares: [$inst getName] is not clocked by a core_clk leaf"
            }
            continue
        }
        if {$net eq "1'b0"} {
            continue
        }
        if {$net eq "1'b1"} {
            error "spares: $name needs a constant 1, which no spare group has"
        }
        set target [db_net $net]
        if {[$iterm getNet] ne $target} {
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                $old setDoNotTouch 0
                $iterm disconnect
                dict set touched [$old getName] 1
            }
            $iterm connect $target
        }
        dict set touched [$target getName] 1
    }
    $inst setDoNotTouch $kept
    lappend distances [list [expr {(abs($x - $wanted_x) + abs($y - $wanted_y)) / $dbu}] [$inst getName] $name]
}
# Joins
dict for {bit entry} $joins {
    if {![dict exists $net_of read_data_d_$bit]} {
        continue
    }
    set inst [dict get $join_register read_data_d_$bit]
    set iterm [$inst findITerm D]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [dict get $net_of read_data_d_$bit]
}

# Long nets
# Synthesis sees no wire, so a net of the new logic can span the spine with a
# single x1 driver: on the trial the read enable drove 13 joins over 125 um
# with a slew of 520 ps against the 320 ps limit, and still 485 ps with a
# buffer in front of the far half alone. On a touched net whose spares lie
# beyond buffer_span of its driver, those spares are split into two clusters
# by place, and each cluster gets the nearest free spare buffer in front of
# it. Loads of frozen cells never move.
proc point_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    expr {$found ? [list $x $y] : [center [$iterm getInst]]}
}
proc distance {first second} {
    expr {(abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])) / $::dbu}
}
proc clusters {loads} {
    set points [lmap load $loads {point_of $load}]
    set first [lindex $points 0]
    set second $first
    foreach point $points {
        if {[distance $point $first] > [distance $second $first]} {
            set second $point
        }
    }
    for {set step 0} {$step < 10} {incr step} {
        set groups [list {} {}]
        foreach load $loads point $points {
            set side [expr {[distance $point $first] <= [distance $point $second] ? 0 : 1}]
            lset groups $side [concat [lindex $groups $side] [list $load]]
        }
        if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} {
            break
        }
        set first [mean [lmap load [lindex $groups 0] {point_of $load}]]
        set second [mean [lmap load [lindex $groups 1] {point_of $load}]]
    }
    return $groups
}

set buffer_master [dict get [dict create {*}[concat {*}[lmap {type master count} $spare_group {list $type $master}]]] buf]
set buffers 0
set buffer_rows {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {[string match spare_*_tie_low $name] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [point_of $iterm]
        } elseif {[string match spare_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] ne "SI"} {
            lappend loads $iterm
        }
    }
    if {$driver eq {} || [llength $loads] < 2
            || [tcl::mathfunc::max {*}[lmap load $loads {distance [point_of $load] $driver}]] <= $buffer_span} {
        continue
    }
    foreach group [clusters $loads] {
        if {![llength $group]} {
            continue
        }
        set centre [mean [lmap load $group {point_of $load}]]
        set best {}
        foreach spare [dict get $free $buffer_master] {
            lassign $spare inst sx sy
            if {![dict exists $taken [$inst getName]]
                    && ($best eq {} || [distance [list $sx $sy] $centre] < [distance [lrange $best 1 2] $centre])} {
                set best $spare
            }
        }
        if {$best eq {}} {
            error "spares: no free $buffer_master left for $name"
        }
        set buffer [lindex $best 0]
        dict set taken [$buffer getName] 1
        dict incr type_counts buf
        set branch [odb::dbNet_create $block meco_buffer_[incr buffers]]
        set kept [$buffer isDoNotTouch]
        $buffer setDoNotTouch 0
        set input [$buffer findITerm A]
        [$input getNet] setDoNotTouch 0
        dict set touched [[$input getNet] getName] 1
        $input disconnect
        $input connect $net
        [$buffer findITerm Y] connect $branch
        $buffer setDoNotTouch $kept
        foreach load $group {
            set inst [$load getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $load disconnect
            $load connect $branch
            $inst setDoNotTouch $kept
        }
        dict set touched [$branch getName] 1
        lappend distances [list [distance [center $buffer] $centre] [$buffer getName] [$branch getName]]
        lappend buffer_rows [$buffer getName] [$branch getName]
    }
}
foreach group_net [$block getNets] {
    if {[string match spare_*_tie_low [$group_net getName]]} {
        $group_net setDoNotTouch 1
    }
}

# Freed cells
# A frozen cell whose output nets have lost all their loads is freed, and
# its inputs go on the tie net of the nearest spare group.
set ties {}
foreach inst [$block getInsts] {
    if {[string match spare_*_tie [$inst getName]]} {
        lappend ties [list [[$inst findITerm L] getNet] {*}[center $inst]]
    }
}
set freed {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$driver eq {} || $loads || [string match spare_* [$driver getName]]} {
        continue
    }
    lassign [center $driver] x y
    set tie_net [lindex [lsort -real -index 1 [lmap tie $ties {
        lassign $tie tie_net tx ty
        list $tie_net [expr {abs($tx - $x) + abs($ty - $y)}]
    }]] 0 0]
    $tie_net setDoNotTouch 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] 1
            $iterm disconnect
            $iterm connect $tie_net
        }
    }
    $tie_net setDoNotTouch 1
    dict set touched [$tie_net getName] 1
    lappend freed [$driver getName]
}

# Reach: the largest distance from a spare taken to any pin of its nets
proc farthest {inst} {
    lassign [center $inst] x y
    set far 0.0
    set far_pin {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match spare_*_tie_low [$net getName]]
                || [[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || [[$other getMTerm] getName] eq "SI"} {
                continue
            }
            lassign [$other getAvgXY] found ox oy
            if {!$found} {
                lassign [center [$other getInst]] ox oy
            }
            set distance [expr {(abs($ox - $x) + abs($oy - $y)) / $::dbu}]
            if {$distance > $far} {
                set far $distance
                set far_pin [[$other getInst] getName]
            }
        }
    }
    list $far $far_pin
}
set reach {}
foreach cell $cells {
    lassign $cell name master pins
    set inst [lindex [dict get $place $name] 0]
    lassign [farthest $inst] far far_pin
    lappend reach [list $far [$inst getName] $name $far_pin]
}
foreach {buffer branch} $buffer_rows {
    lassign [farthest [$block findInst $buffer]] far far_pin
    lappend reach [list $far $buffer $branch $far_pin]
}
set reach [lsort -real -decreasing -index 0 $reach]
set distances [lsort -real -decreasing -index 0 $distances]

set lines {}
foreach {type master count} $spare_group {
    lappend lines "$type [expr {[dict exists $type_counts $type] ? [dict get $type_counts $type] : 0}]"
}
lappend lines [format "spares: %d cells taken, %d of them flops and %d buffers on long nets" \
    [expr {[llength $cells] + $buffers}] [expr {[dict exists $type_counts flop] ? [dict get $type_counts flop] : 0}] $buffers]
lappend lines [format "distance from a spare to the mean of its pins: largest %.1f um (%s for %s)" {*}[lindex $distances 0]]
lappend lines [format "distance from a spare to the farthest pin of its nets: largest %.1f um (%s for %s, to %s)" {*}[lindex $reach 0]]
lappend lines "frozen cells freed and tied: [llength $freed] [join $freed]"
lappend lines "nets touched: [dict size $touched]"
set file [open $results/spares.rpt w]
puts $file [join $lines \n]
puts $file "\nspare, cell or buffered net, distance to the farthest pin (um), that pin's cell"
foreach entry $reach {
    lassign $entry far inst name far_pin
    puts $file [format "%s %s %.1f %s" $inst $name $far $far_pin]
}
close $file
puts [join $lines \n]

set file [open $results/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

# The touched nets lose their wires, for the held route
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
write_db $results/6_1_spares.odb
write_def $results/6_1_spares.def
