# Constraints of one mode on the routed layout, written out for hand-off

source [file join [file dirname [info script]] common.tcl]
set mode $::env(MODE)

# Read the routed layout and its wires, then the mode's constraints
# The port budgets then resolve against the built tree's mean arrival, so the
# file written holds plain delays with their reference pins.
set ::clock_tree_built 1
read_def $build/final.def
connect_supplies
source $platform/setRC.tcl
read_spef $build/final.spef
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Report each clock's mean register arrival, by which the trees were balanced
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    puts [format "clock %s: mean register arrival %.1f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
  }
}

# Write the mode's constraints
write_sdc -no_timestamp $build/final_$mode.sdc
puts "constraints of $level in mode $mode in $build/final_$mode.sdc"
