# Routing stage: global route, repair, detailed route, fill

source [file join [file dirname [info script]] common.tcl]

# Read the tree's layout, with port budgets at the tree's mean arrival
set ::clock_tree_built 1
read_stage 4_phases
source $flow_dir/${level}_settings.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
run_hook route

# Return the names of all instances as a dictionary
proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Route globally, keeping a share of the lower layers for the detailed router
foreach {layer share} $plan_route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $reports/5_global_route_congestion.rpt
estimate_parasitics -global_routing

# Delay the configuration tree to the core tree's arrival, on the global routes
# The closing stage sets the delay again on extracted wires, because even
# these estimates put the top's core tree about half as late again as routed.
source $flow_dir/trees.tcl
balance_trees insert

puts [format "route: after global route, setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [worst_slack -max] [worst_slack -min -corner fast]]

keep_clock_trees

# Repair on the global routes, and hold where the settings ask, noting its cells
repair_limits
repair_timing -setup
if {"route" in $plan_hold_stages} {
  unset_dont_use $plan_hold_cells
  repair_hold $plan_hold_margin
  set_dont_use $plan_hold_cells
}
detailed_placement
check_placement -verbose
connect_supplies

# Route again around the repaired cells
global_route -congestion_report_file $reports/5_global_route_congestion.rpt
estimate_parasitics -global_routing
puts [format "route: after repair, setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  [worst_slack -max] [worst_slack -min -corner fast]]

# Repair antennas, then route in detail
# The kit's technology LEF holds no antenna rules, so both steps are expected
# to find nothing; they stay so that a kit with rules is repaired.
repair_antennas
check_antennas
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1

# Fill every row, decoupling cells first
filler_placement $plan_fill_cells
connect_supplies
check_placement -verbose
check_supplies

# Write the routed layout before extraction
write_stage 5_route
run_hook route_reports

# Time the routed layout on its extracted wires
extract_stage 5_route
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/5_route_timing.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -corner fast -digits 1 \
  >> $reports/5_route_timing.rpt
puts [format "routed %s: setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  $level [worst_slack -max] [total_negative_slack -max] [worst_slack -min -corner fast]]
