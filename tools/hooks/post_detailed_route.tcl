# Repair on extracted wires: laypnr routes and extracts again after each round
repair_routed_timing -rounds 3 -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
