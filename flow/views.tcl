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

# Note each clock's mean register arrival at the slow and the fast corner, by
# which the level above delays the wires to this level's clock pins and sets
# the registers that launch into it; the corners run in order, slow first
if {$corner in {ss ff}} {
  set ::clock_tree_built 1
  source /opt/signoff/sdc.tcl
  if {$corner eq "ss"} {
    set stream [open $build/insertion.tcl w]
    puts $stream "# Mean register arrival in ps of each clock of $level at the slow and fast corners, from the view stage"
    set array block_insertion
  } else {
    set stream [open $build/insertion.tcl a]
    set array block_insertion_fast
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set mean [mean_clock_arrival $name]
    puts $stream [format "set %s(%s,%s) %.1f" $array $level $name $mean]
    puts [format "view of %s: mean register arrival of %s %.1f ps at %s" $level $name $mean $corner]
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
