# Synthesis of the metal ECO's logic alone with gatesyn, on the spare masters
# only, with its inputs in the environment
set results $::env(RESULTS_DIR)
set_thread_count $::env(THREADS)

foreach file [glob $::env(SPARE_LIBS)/*.lib] {
    read_liberty $file
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
foreach parameter $::env(PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $::env(TOP) {*}$parameters {*}$::env(RTL_FILES)
read_sdc $::env(SDC_FILE)

synthesize -stages $results/logic_stages

write_netlist $results/error_line_logic.v
report_cell_usage > $results/error_line_logic_cells.txt
report_checks -path_count 20 > $results/error_line_logic_paths.txt
