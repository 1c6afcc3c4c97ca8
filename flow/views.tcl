# Timing view and abstract of a placed level

source [file join [file dirname [info script]] common.tcl]

# Read the layout with the view's own constraints
read_def $build/3_place.def
connect_supplies
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the slow-corner timing view and the abstract
write_timing_model -library_name ${level}_ss $build/${level}_ss.lib
write_abstract_lef -bloat_occupied_layers $build/$level.lef
