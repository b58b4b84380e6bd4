# Synthesis of one level with gatesyn, with its inputs in the environment
source [file join [file dirname [info script]] .. flow common platform.tcl]

set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

# Libraries
# The files and the barred cells are the flow's own. LVT comes first, so that
# flops and clock buffers are LVT, then RVT, and SLVT is left to repair.
# Macro views come last because the first file sets the units.
foreach file [cell_libraries SS {LVT RVT}] {
    read_liberty $file
}
foreach file $::env(MACRO_LIBS) {
    read_liberty $file
}
set_dont_use $dont_use

# Registers
# Every register of the RTL keeps its name and polarity, so that the sign-off
# RTL check and eqcheck pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs $::env(RESETS)
read_rtl -top $design {*}$::env(RTL_FILES)
set env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $results/synth_stages

write_netlist $results/1_synth.v
report_results > $results/synth_results.txt
report_cell_usage > $results/synth_cells.txt
report_checks -path_count 20 > $results/synth_paths.txt
report_estimate > $results/synth_estimate.txt
write_register_record $results/synth_registers.tsv
