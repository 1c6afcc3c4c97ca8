# Timing view of a placed level at one corner

source [file join [file dirname [info script]] common.tcl]
set corner $::env(VIEW_CORNER)

# Read the layout with the view's own constraints
# The session holds one corner's libraries alone, since with several loaded
# every view takes the slow corner's clock to output.
read_def $build/3_place.def
connect_supplies
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the timing view
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
puts "view of $level at corner $corner in $build/${level}_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  puts "abstract of $level in $build/$level.lef"
}
