# Closing stage: timing repair on the routed layout, as an ECO

source [file join [file dirname [info script]] common.tcl]

# Read the routed layout, with port budgets at the tree's mean arrival
set ::clock_tree_built 1
read_stage 5_balance
source $flow_dir/${level}_settings.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports

# Take the fill out, so that repaired and added cells find room
remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# Extract the routed wires before anything is timed
# Timing read in a session keeps the first parasitics that it was given.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# Repair hold, then setup, on the extracted wires, and route what changed
# The delay cells, barred with the other narrow cells elsewhere, serve hold
# repair alone because each brings several times a buffer's delay in its area.
global_route -start_incremental
unset_dont_use $plan_hold_cells
repair_timing -hold -hold_margin $plan_hold_margin
set_dont_use $plan_hold_cells
repair_timing -setup -setup_margin $plan_eco_setup_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/6_eco_drc.rpt

# Repair what remains on wires extracted again, routing each round again
# That repair, which extracts, routes and judges each round, is the tool's own
# command and comes from its hook.
set eco_setup_margin $plan_eco_setup_margin
set eco_hold_margin $plan_hold_margin
unset_dont_use $plan_hold_cells
run_hook eco
set_dont_use $plan_hold_cells

# Note the hold cells that the repair added
set hold_cells [open $build/hold_buffers.txt a]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [string match hold* [$inst getName]]} {
    puts $hold_cells [$inst getName]
  }
}
close $hold_cells

# Fill the rows again and check the layout
filler_placement $plan_fill_cells
connect_supplies
check_placement -verbose
check_supplies

write_stage 6_eco
