# Closing stage: functional timing repair on the routed layout, as an ECO, after the test modes' hold repair

source [file join [file dirname [info script]] common.tcl]

# Read the routed layout with its extracted wires, and the port budgets at
# the tree's mean arrival
set ::clock_tree_built 1
read_stage 6_capture 1
source $flow_dir/${level}_settings.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports

keep_clock_trees

# Take the fill out, so that repaired and added cells find room
remove_fillers

set before [llength [hold_cells]]

# Report the worst slacks of both checks at their corners
proc closing_slacks {label} {
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  puts [format "eco %s: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, %d slew and capacitance violations" \
    $label $setup $hold [limit_violations]]
  return [list $setup $hold]
}

# Repair in rounds on extracted wires: slew and capacitance, hold, then setup;
# route what changed and extract again before the next round is judged
# The delay cells, barred with the other narrow cells elsewhere, serve hold
# repair alone because each brings several times a buffer's delay in its area.
lassign [closing_slacks "before repair"] setup hold
for {set round 1} {$round <= $plan_eco_rounds} {incr round} {
  if {$setup >= $plan_eco_setup_margin && $hold >= $plan_hold_margin && [limit_violations] == 0} {
    break
  }
  global_route -start_incremental
  repair_limits -slew_margin 20 -cap_margin 20
  unset_dont_use $plan_hold_cells
  repair_hold $plan_hold_margin
  set_dont_use $plan_hold_cells
  repair_timing -setup -setup_margin $plan_eco_setup_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/6_eco_drc.rpt
  write_stage 6_eco
  extract_stage 6_eco
  lassign [closing_slacks "round $round"] setup hold
}

puts "closed $level: the repair added [expr {[llength [hold_cells]] - $before}] hold cells"

# Fill the rows again and check the layout
filler_placement $plan_fill_cells
connect_supplies
check_placement -verbose
check_supplies

# Write the closed layout and its wires; the test modes' hold is checked
# again after it, since this stage's setup repair resizes cells on their paths
write_stage 6_close
extract_stage 6_close
closing_slacks closed
write_netlist 6_close closed

# List the input ports' endpoints that have functional setup to spare, which the
# test modes' closing passes may then delay for the ports' hold
if {[info exists plan_port_hold_margin]} {
  set ends {}
  foreach port [all_inputs -no_clocks] {
    foreach path [sta::find_timing_paths -from $port -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1 -corner slow] {
      lappend ends [sta::get_full_name [$path pin]]
    }
  }
  set stream [open $build/6_close.port_ends w]
  set spared 0
  set branched 0
  foreach end [lsort -unique $ends] {
    set worst [lindex [sta::find_timing_paths -to $end -path_delay max -corner slow] 0]
    if {[$worst slack] * 1e12 >= $plan_port_setup_spare} {
      puts $stream $end
      incr spared
      continue
    }

    # Find, for each port that reaches the endpoint, the input pin nearest the
    # endpoint on the fastest path from that port through which every path has
    # the setup to spare: a hold cell there delays that branch alone and leaves
    # the slow path to the endpoint as it is
    set found 0
    foreach port [all_inputs -no_clocks] {
      set fastest [lindex [sta::find_timing_paths -from $port -to $end -path_delay min -corner fast] 0]
      if {$fastest eq ""} {
        continue
      }
      foreach pin [lrange [[$fastest path] pins] 1 end] {
        if {[get_property $pin direction] ne "input" || [get_cells -quiet -of_objects $pin] eq ""} {
          continue
        }
        set through [lindex [sta::find_timing_paths -through $pin -path_delay max -corner slow] 0]
        if {$through ne "" && [$through slack] * 1e12 >= $plan_port_setup_spare} {
          puts $stream "$end [get_full_name $port] [get_full_name $pin]"
          set found 1
          break
        }
      }
    }
    incr branched $found
  }
  close $stream
  puts "closed $level: $spared of [llength [lsort -unique $ends]] input port endpoints with $plan_port_setup_spare ps of setup to spare, $branched more on a branch of their fastest path"
}
