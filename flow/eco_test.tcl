# Closing stage of a test mode: hold repair on extracted wires with that mode's constraints

source [file join [file dirname [info script]] common.tcl]
set mode $::env(TEST_MODE)
set output $::env(OUTPUT_STAGE)

# Read the layout with the mode's constraints and extract it first
# Timing read in a session keeps the first parasitics that it was given.
set ::clock_tree_built 1
read_stage $::env(INPUT_STAGE)
source $flow_dir/${level}_settings.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts [format "eco %s: hold WNS %.1f ps before repair" $mode [worst_slack -min]]

# Repair hold in this mode and route what changed
# The functional closing stage has left setup in hand, and the paths that
# only the test modes time (scan links, scan ports, test-mode outputs) carry
# little functional logic, so hold cells here cost the functional mode little.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental
unset_dont_use $plan_hold_cells
repair_timing -hold -hold_margin $plan_hold_margin
set_dont_use $plan_hold_cells
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/6_eco_${mode}_drc.rpt

# Note the hold cells that the repair added
set hold_cells [open $build/hold_buffers.txt a]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [string match hold* [$inst getName]]} {
    puts $hold_cells [$inst getName]
    incr added
  }
}
close $hold_cells
puts "eco $mode: hold repair added $added cells"

# Fill the rows again and check the layout
filler_placement $plan_fill_cells
connect_supplies
check_placement -verbose
check_supplies

# Write the next stage, or the final layout with its netlist and hold list
if {$output ne "final"} {
  write_stage $output
} else {
  # Keep in the list only the hold cells that are still in the layout, since
  # later repairs removed or merged some that earlier stages added
  set stream [open $build/hold_buffers.txt]
  set listed [split [string trim [read $stream]] "\n"]
  close $stream
  set kept [lsort -unique [lmap name $listed {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]]
  set stream [open $build/hold_buffers.txt w]
  puts -nonewline $stream [join $kept "\n"]\n
  close $stream

  # Write the final layout and its netlist
  write_stage final
  write_verilog -remove_cells [concat $plan_tap_master $plan_fill_cells] $build/final.v

  # Summarize
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isCore] && $name ne $plan_tap_master && $name ni $plan_fill_cells} {
      incr count
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  puts [format "final %s: %d cells, %.1f um2, %d hold cells" $level $count $area [llength $kept]]
}
