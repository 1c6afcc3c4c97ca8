# Hold of the top's input ports on the flat design, one test mode at FF

# Read the fast corner's cells and the memories' views
foreach lib $::env(FLAT_HOLD_LIBS) {
  read_liberty $lib
}

# Link the top flat, with each engine's own netlist and wires
read_verilog $::env(FLAT_HOLD_ENGINE_NETLIST)
read_verilog $::env(FLAT_HOLD_TOP_NETLIST)
link_design -no_black_boxes pilica_prs
read_spef $::env(FLAT_HOLD_TOP_SPEF)
set engines [lmap cell [get_cells u_engine*] {get_full_name $cell}]
foreach engine $engines {
  read_spef -path $engine $::env(FLAT_HOLD_ENGINE_SPEF)
}

# Time the mode with the engines' bin buffers on their own doubled derate
# The constraints count the ports' budgets from the mean clock arrival only
# once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLAT_HOLD_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# List the ends inside the top that input ports reach under the margin, with
# their slack in ps, once for each port that reaches an end under it
set stream [open $::env(FLAT_HOLD_OUT) w]
set listed [dict create]
foreach path [sta::find_timing_paths -from [all_inputs -no_clocks] -path_delay min -group_path_count 100000 \
  -endpoint_path_count 64 -unique_paths_to_endpoint -slack_max $::env(FLAT_HOLD_MARGIN)] {
  set end [get_full_name [$path pin]]
  set key [list $end [get_full_name [lindex [[$path path] pins] end]]]
  if {[string match u_engine* $end] || [dict exists $listed $key]} {
    continue
  }
  dict set listed $key 1
  puts $stream [format "%s %s %.2f" {*}$key [expr {[$path slack] * 1e12}]]
}
close $stream
puts "flat hold: [dict size $listed] paths from input ports to the top under $::env(FLAT_HOLD_MARGIN) ps in $::env(FLAT_HOLD_SDC)"
