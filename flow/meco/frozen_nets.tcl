# Frozen nets that the ERROR_LINE logic reads and loads, found by the pins of
# the registers around it on the leakage ECO database
source [file join [file dirname [info script]] .. pme_top setup.tcl]
source $root/flow/meco/setup.tcl

file mkdir $results
read_views {{slow SS}} $macro_views
read_db $base/6_final.odb
read_spef $base/6_final.spef
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set database [ord::get_db]

# Registers by name
# The database keeps the RTL's register names with the synthesis suffix
# ($_DFF_P_ and the like) and escaped brackets.
proc registers {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isSequential]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp "^${pattern}\\$" $name -> index]} {
            lappend found [list $index $inst]
        }
    }
    if {![llength $found]} {
        error "frozen nets: no register matches $pattern"
    }
    lsort -dictionary -index 0 $found
}

proc register {pattern} {
    set found [registers "${pattern}()"]
    if {[llength $found] != 1} {
        error "frozen nets: [llength $found] registers match $pattern"
    }
    lindex $found 0 1
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "frozen nets: [$inst getName]/$pin is not connected"
    }
    $net getName
}

set lines {}
proc add_input {port net} {
    lappend ::lines [list input $port $net]
}

# Register outputs
# The scan flops have only QN, so each of these reads the inverted value.
foreach stream {0 1} name {tgt ref} {
    foreach entry [registers "u_stream_in\\.row\\\[$stream\\\]\\\[(\[0-9\]+)\\\]"] {
        lassign $entry index inst
        add_input ${name}_row_n\[$index\] [pin_net $inst QN]
    }
}
add_input line_error_n [pin_net [register {u_stream_in\.line_error}] QN]
add_input line_error_flag_n [pin_net [register {u_csr\.line_error_flag}] QN]
add_input request_seen_n [pin_net [register {u_csr\.u_request_sync\.stage2}] QN]
add_input done_n [pin_net [register {u_csr\.done}] QN]
add_input hold_we_n [pin_net [register {u_csr\.hold_we}] QN]
foreach entry [registers {u_csr\.hold_addr\[([0-9]+)\]}] {
    lassign $entry index inst
    add_input hold_addr_n\[$index\] [pin_net $inst QN]
}
add_input hold_wdata_1_n [pin_net [register {u_csr\.hold_wdata\[1\]}] QN]

# Core reset
# The synchronizer's output, taken after the gate that holds it released in
# test mode: the first net down its tree from the second stage's QN that is
# driven by a two-input OR.
set reset_net {}
set net [[[register {u_core_reset_sync\.u_sync\.stage2}] findITerm QN] getNet]
for {set step 0} {$step < 4 && $reset_net eq {}} {incr step} {
    set next {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                if {[string match OR2x* [$master getName]]} {
                    set reset_net [[$output getNet] getName]
                } elseif {[string match INVx* [$master getName]] && $next eq {}} {
                    set next [$output getNet]
                }
            }
        }
    }
    set net $next
    if {$net eq {}} {
        break
    }
}
if {$reset_net eq {}} {
    error "frozen nets: no OR gate found on the core reset below its synchronizer"
}
add_input rst_n $reset_net

# Line error sources
# The line_error register loads error[0] | error[1], which synthesis builds as
# one AND-OR gate behind buffers and hold cells. The pins of an AND term share
# their letter (A1 to A3, B1 and B2), each term must reach the input ports of
# one stream alone, and its nets are that stream's error terms.
proc through_buffers {net} {
    while 1 {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq {}} {
            error "frozen nets: [$net getName] has no driving cell"
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
}

set error_gate [[through_buffers [[[register {u_stream_in\.line_error}] findITerm D] getNet]] getInst]
set gate_master [[$error_gate getMaster] getName]
if {![regexp {^AO[0-9]+x} $gate_master]} {
    error "frozen nets: the line_error register is loaded by $gate_master, not an AND-OR gate"
}
set terms [dict create]
set streams_of [dict create]
foreach iterm [$error_gate getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set pin [[$iterm getMTerm] getName]
    set inst_name [string map {\\ {}} [$error_gate getName]]
    set starts [get_fanin -to [get_pins "$inst_name/$pin"] -startpoints_only -flat]
    set streams {}
    foreach start $starts {
        if {[regexp {^s_axis_(tgt|ref)_} [get_full_name $start] -> stream]} {
            dict set streams $stream 1
        }
    }
    if {[dict size $streams] != 1} {
        error "frozen nets: $gate_master/$pin reaches the ports of [dict size $streams] streams"
    }
    set stream [dict keys $streams]
    set group [string index $pin 0]
    if {[dict exists $streams_of $group] && [dict get $streams_of $group] ne $stream} {
        error "frozen nets: the AND term $group of $gate_master mixes both streams"
    }
    dict set streams_of $group $stream
    dict lappend terms $group [[$iterm getNet] getName]
}
if {[lsort [dict values $streams_of]] ne {ref tgt}} {
    error "frozen nets: $gate_master has terms of [dict values $streams_of], not one for each stream"
}
set parameters {}
dict for {group nets} $terms {
    set stream [dict get $streams_of $group]
    set index 0
    foreach net [lsort -unique $nets] {
        add_input ${stream}_error_term\[$index\] $net
        incr index
    }
    lappend parameters [string toupper $stream]_TERMS=$index
}
set file [open $results/error_line_logic.parameters w]
puts $file [lsort $parameters]
close $file

# Read data
# Each bit's D net is the frozen read mux with the read enable. The join goes
# between that net and the D pin, on the bits that ERROR_LINE has.
foreach entry [registers {u_csr\.read_data\[([0-9]+)\]}] {
    lassign $entry index inst
    if {$index ni $error_line_bits} {
        continue
    }
    lappend lines [list join read_value\[$index\] [pin_net $inst D] [string map {\\ {}} [$inst getName]]]
}

set file [open $results/frozen_nets.txt w]
foreach line $lines {
    puts $file $line
}
close $file
puts "frozen nets: [llength $lines] nets, error gate $gate_master ([string map {\\ {}} [$error_gate getName]]), reset $reset_net"

# Spare masters for synthesis
# Each master of a spare group with its count in a group, the scan flop as
# the plain flop that synthesis maps to (scan_twin pairs them).
set file [open $results/spare_masters.txt w]
foreach {type master count} $spare_group {
    if {$type eq "flop"} {
        set plain [regsub {^SDFH} $master DFFHQN]
        if {[scan_twin [$database findMaster $plain]] eq "NULL"
                || [[scan_twin [$database findMaster $plain]] getName] ne $master} {
            error "frozen nets: $plain is not the plain twin of the spare flop $master"
        }
        set master $plain
    }
    puts $file "$master $count"
}
close $file

# Budgets for synthesis at SS
# A register output is due its clock-to-output delay after the edge, any
# other input its arrival less the clock latency of the spare flops. A join
# must reach its register by that register's required time, counted the
# same way, and its read value input is given the delay that leaves the
# join the frozen slack of its bit: the read mux paths start on cfg_clk
# under the 1800 ps crossing limit, not a core_clk period. The router's
# detours come off through clock_margin.
proc worst_arrival {pin} {
    tcl::mathfunc::max {*}[lmap edge {rise fall} {get_property $pin arrival_max_$edge}]
}
# A clock pin's fall arrives half a period after its rise
proc clock_arrival {pin} {
    get_property $pin arrival_max_rise
}
proc driver_pin {net_name} {
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
        if {[get_property $pin direction] eq "output"} {
            return $pin
        }
    }
    error "frozen nets: $net_name has no driver"
}
set latencies {}
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
        lappend latencies [clock_arrival [get_pins [$inst getName]/CLK]]
    }
}
set latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set period [get_property [get_clocks core_clk] period]

set file [open $results/error_line_logic.sdc w]
puts $file "create_clock -name core_clk -period $period \[get_ports core_clk\]"
puts $file "set_clock_uncertainty $clock_margin \[get_clocks core_clk\]"
foreach line $lines {
    lassign $line kind port net register
    set pin [driver_pin $net]
    set cell [get_cells -of_objects $pin]
    if {$kind eq "join"} {
        regexp {\[([0-9]+)\]$} $port -> bit
        set d_pin [get_pins [string map {\\ {}} $register]/D]
        set required [tcl::mathfunc::min {*}[lmap edge {rise fall} {get_property $d_pin required_max_$edge}]]
        set output_delay [expr {$period + $latency - $required}]
        puts $file [format "set_input_delay %.1f -clock core_clk \[get_ports read_value_%s\]" \
            [expr {$period - $output_delay - [get_property $d_pin slack_max]}] $bit]
        puts $file [format "set_output_delay %.1f -clock core_clk \[get_ports read_data_d_%s\]" $output_delay $bit]
        continue
    }
    if {[get_property $cell is_sequential]} {
        set launch [clock_arrival [get_pins [get_full_name $cell]/CLK]]
    } else {
        set launch $latency
    }
    puts $file [format "set_input_delay %.1f -clock core_clk \[get_ports {%s}\]" [expr {[worst_arrival $pin] - $launch}] $port]
}
close $file
