# Repair on extracted wires, routing and extracting again after each round
repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
