# Repair on extracted parasitics, with a new detailed route and extraction after each round.
repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::flow_platform/rcx_patterns.rules]
