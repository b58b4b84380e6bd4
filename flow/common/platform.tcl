# ASAP7 views and settings shared by both levels
set platform $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file dirname [info script]]/../..]

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set lef_flavours {L R SL}

# Library files of one corner (SS, TT or FF)
proc cell_libraries {tag {thresholds {LVT RVT SLVT}}} {
    set dir $::platform/lib/NLDM
    set files {}
    foreach vt $thresholds {
        lappend files $dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        lappend files $dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        lappend files $dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    return $files
}

# Technology, cells, macros and timing corners
# corners is a list of {name tag} pairs, such as {slow SS}. macro_views maps a
# macro name to its LEF and to its Liberty file for each corner tag.
proc read_views {corners {macro_views {}}} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::lef_flavours {
        read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    dict for {macro view} $macro_views {
        read_lef [dict get $view lef]
    }

    define_corners {*}[lmap corner $corners {lindex $corner 0}]
    foreach corner $corners {
        lassign $corner name tag
        foreach file [cell_libraries $tag] {
            read_liberty -corner $name $file
        }
        dict for {macro view} $macro_views {
            read_liberty -corner $name [dict get $view $tag]
        }
    }
}

# Scan twin of a plain flop master, or NULL for any other cell
# SDFH has only QN, like DFFHQN, so a swapped flop stores the same value.
proc scan_twin {master} {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
        return NULL
    }
    [ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt
}

# Cells that no step may choose
# Thin and fractional drives crowd the pins, the scan flops and clock gates are
# put in on purpose only, and DFFHQx4 has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Open a saved stage with its constraints
# The flow times func. The test ports of free_test_ports are left free, so
# that repair also sees the shift paths that the sign-off shift mode checks.
# A level whose shift paths are closed on their own leaves the list empty.
# Stages from the clock tree on read the constraints with the tree built, so
# that the port delays count from the registers' mean clock arrival. The
# parasitics go in ahead of the constraints, which take that arrival from the
# wires as they stand when they are read.
proc open_stage {database {clocks ideal} {parasitics ""}} {
    read_views $::corners $::macro_views
    read_db $database
    if {$parasitics ne ""} {
        read_spef $parasitics
    }
    if {$clocks eq "propagated"} {
        set ::clock_tree_built 1
    }
    read_constraints
}

proc read_constraints {} {
    set ::env(SIGNOFF_MODE) func
    read_sdc $::sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    if {[llength $::free_test_ports]} {
        unset_case_analysis [get_ports $::free_test_ports]
    }
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
    if {[info exists ::hold_cells] && [info exists ::clock_tree_built] && $::clock_tree_built} {
        unset_dont_use [get_lib_cells $::hold_cells]
    }
}

# Design repair with the test ports free
# Case analysis holds the ports of repair_free_ports constant in func, and
# repair would leave their nets unbuffered. Their slew, capacitance and
# fanout are mended with them free, and the case analysis is put back.
proc repair_design_free {} {
    set ports [get_ports -quiet $::repair_free_ports]
    if {[llength $ports]} {
        unset_case_analysis $ports
    }
    repair_design
    if {[llength $ports]} {
        set_case_analysis 0 $ports
    }
}

# Hooks of the team's tools
# A stage sources FLOW_HOOKS/NAME.tcl where the make include names such a
# folder. It holds the steps that OpenROAD's own commands do not cover.
proc hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}
