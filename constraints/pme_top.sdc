# pme_top timing constraints (ps, fF)
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set shift [expr {$mode eq "shift"}]

# core_clk
create_clock -name core_clk -period [expr {$shift ? 10000 : 943}] [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
create_clock -name cfg_clk -period [expr {$shift ? 10000 : 4000}] [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so their arcs take 10%, and so do their
# setup and hold checks (50 ps of hold becomes 55 ps).
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Test mode
# test_mode is static in each mode: low in func, high in shift, where it
# holds the reset synchronizers released. scan_en is low in func and switches
# in shift, where it is timed like the other ports, to the scan flops' enable
# pins, the clock gates' test enables and the tiles' scan_en pins.
if {$shift} {
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Drivers and loads
# Views for the chip are written without the driver, because the timing
# model would add its delay to every arc, the clock's included.
if {![info exists ::env(VIEW_WITHOUT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# Streams
set stream_inputs [get_ports {s_axis_*_tdata* s_axis_*_tvalid s_axis_*_tlast s_axis_*_tuser m_axis_field_tready}]
set stream_outputs [get_ports {s_axis_*_tready m_axis_field_tdata* m_axis_field_tvalid m_axis_field_tlast m_axis_field_tuser}]
set_input_delay {*}$core -max [expr {$shift ? 4000 : 377}] $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max [expr {$shift ? 4000 : 424}] $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Register port
set csr_inputs [get_ports {csr_req csr_we csr_addr* csr_wdata*}]
set csr_outputs [get_ports {csr_rdata* csr_ack}]
set_input_delay {*}$cfg -max [expr {$shift ? 4000 : 2000}] $csr_inputs
set_input_delay {*}$cfg -min 0 $csr_inputs
set_output_delay {*}$cfg -max [expr {$shift ? 4000 : 2000}] $csr_outputs
set_output_delay {*}$cfg -min 0 $csr_outputs

# Scan and test ports
# Chains 0 to 14 shift on core_clk and chain 15 on cfg_clk. In func the scan
# ports keep the budgets of the other ports of their clock.
set core_test_inputs [get_ports {scan_en test_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_test_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {$shift ? 4000 : 377}] $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
# In shift scan_en also reaches the cfg_clk flops of chain 15, so it takes
# the same budget against cfg_clk too. Its paths from either budget into the
# other clock's flops are crossings and take the crossing bound below.
if {$shift} {
    set_input_delay {*}$cfg -max 4000 -add_delay [get_ports scan_en]
    set_input_delay {*}$cfg -min 0 -add_delay [get_ports scan_en]
}
set_output_delay {*}$core -max [expr {$shift ? 4000 : 424}] $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$cfg -max [expr {$shift ? 4000 : 2000}] [get_ports {scan_in[15]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg -max [expr {$shift ? 4000 : 2000}] [get_ports {scan_out[15]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[15]}]

# Resets
# core_rst_n and cfg_rst_n assert asynchronously at their reset synchronizers,
# whose two flops resolve the release, so each gets one period of its clock as
# a bound and no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# Register port crossing
# The holding flops change with the request flop, and the core samples them
# two core_clk edges after the request reaches its synchronizer. Read data and
# the done flop go the other way under the same handshake. Every path between
# the clocks therefore gets two core_clk periods less 86 ps for the two
# trees, 1800 ps in func and 19,914 ps in shift, and no hold check.
set crossing [expr {2 * ($shift ? 10000 : 943) - 86}]
set_max_delay $crossing -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay $crossing -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
