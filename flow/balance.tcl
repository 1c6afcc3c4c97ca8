# Tree balance stage: the delay between trees that exchange data, set on extracted wires

source [file join [file dirname [info script]] common.tcl]

# Read the routed layout with its extracted wires
set ::clock_tree_built 1
read_stage 5_route 1
source $flow_dir/${level}_settings.tcl
source $flow_dir/trees.tcl
set_propagated_clock [all_clocks]
set reports $build/reports

# Lengthen or shorten each delay chain, and route the nets that changed
if {[llength $plan_tree_pairs] > 0} {
  remove_fillers
  global_route -start_incremental
  balance_trees adjust
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/5_balance_drc.rpt
  filler_placement $plan_fill_cells
  connect_supplies
  check_placement -verbose
}

write_stage 5_balance
extract_stage 5_balance 0
