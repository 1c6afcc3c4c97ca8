# Timing view, parasitics and abstract of a routed level at one corner

source [file join [file dirname [info script]] common.tcl]
set corner $::env(VIEW_CORNER)

# Read the routed layout with the view's own constraints
# The session holds one corner's libraries alone, since with several loaded
# every view takes the slow corner's clock to output.
read_def $build/final.def
connect_supplies
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Extract the wires and write them for this corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final_$corner.spef
puts "parasitics of $level at corner $corner in $build/final_$corner.spef"

# Write the timing view
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
puts "view of $level at corner $corner in $build/${level}_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  puts "abstract of $level in $build/$level.lef"
}
