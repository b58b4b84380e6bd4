# pme_tile timing constraints (ps, fF)
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# core_clk
create_clock -name core_clk -period [expr {$shift ? 10000 : 943}] [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
# scan_en is low in func. In shift it switches and is timed like the other
# ports, to the scan flops' enable pins and the clock gates' test enables.
if {!$shift} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Block views are written without the driver, because the timing model would
# add its delay to every arc, the clock's included.
if {![info exists ::env(VIEW_WITHOUT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Ports
# The first budgets of the Atria-PME specification (Tile ports) leave half of
# the period outside the tile for each input and output, for the spine
# register and the wire to the tile: 943 / 2 = 471.5, so 472 ps in func.
# Shift keeps the same split of its 10 ns period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {$shift ? 5000 : 472}]
set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
