# Repair on extracted wires, routing and extracting again after each round;
# slew and capacitance are repaired with a fifth in hand, since sign-off's own
# extraction read one repaired pin 60 ps over its limit
repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
  -design_args [list -slew_margin 20 -cap_margin 20]
