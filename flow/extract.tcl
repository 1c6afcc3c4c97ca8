# Parasitics of a routed stage

# Read the layout from its DEF
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the cut layers the kit's via resistances in ohms, which its technology
# LEF leaves out; without them every via would count as a short
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the kit's single set of rules and write the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "parasitics of $::env(EXTRACT_DEF) in $::env(EXTRACT_SPEF)"
