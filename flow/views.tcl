# Timing view and abstract of a placed level

source [file join [file dirname [info script]] common.tcl]

read_stage 3_place
estimate_parasitics -placement

# Write the slow-corner timing view and the abstract
write_timing_model -library_name ${level}_ss $build/${level}_ss.lib
write_abstract_lef -bloat_occupied_layers $build/$level.lef
