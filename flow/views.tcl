# Timing view, parasitics and abstract of a routed level at one corner

source [file join [file dirname [info script]] common.tcl]
set corner $::env(VIEW_CORNER)

# Read the routed layout with the view's own constraints
# The session holds one corner's libraries alone, since with several loaded
# every view takes the slow corner's clock to output.
read_def $build/final.def
connect_supplies
source $platform/setRC.tcl
read_spef $build/final.spef
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Hand the extracted wires over for this corner
# The kit has one set of extraction rules, so each corner's file holds the same wires.
file copy -force $build/final.spef $build/final_$corner.spef
puts "parasitics of $level at corner $corner in $build/final_$corner.spef"

# Note each clock's mean register arrival at the slow corner, by which the
# level above delays the wires to this level's clock pins
if {$corner eq "ss"} {
  set ::clock_tree_built 1
  source /opt/signoff/sdc.tcl
  set stream [open $build/insertion.tcl w]
  puts $stream "# Mean register arrival in ps of each clock of $level at the slow corner, from the view stage"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set mean [mean_clock_arrival $name]
    puts $stream [format "set block_insertion(%s,%s) %.1f" $level $name $mean]
    puts [format "view of %s: mean register arrival of %s %.1f ps" $level $name $mean]
  }
  close $stream
}

# Write the timing view
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
puts "view of $level at corner $corner in $build/${level}_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  puts "abstract of $level in $build/$level.lef"
}
