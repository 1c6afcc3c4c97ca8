# Closing stage of a test mode: hold repair on extracted wires with that mode's constraints

source [file join [file dirname [info script]] common.tcl]
set mode $::env(TEST_MODE)
set output $::env(OUTPUT_STAGE)

# Read the layout with its extracted wires and the mode's constraints
set ::clock_tree_built 1
read_stage $::env(INPUT_STAGE) 1
source $flow_dir/${level}_settings.tcl
if {[info exists ::env(HOLD_MARGIN)] && $::env(HOLD_MARGIN) ne ""} {
  set plan_hold_margin $::env(HOLD_MARGIN)
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
puts [format "eco %s: hold WNS %.1f ps before repair" $mode [worst_slack -min {*}[expr {[llength $corners] ? [list -corner fast] : {}}]]]

keep_clock_trees

# Repair hold in this mode and route what changed
# The paths that only the test modes time (scan links, scan ports, test-mode
# outputs) carry little functional logic, and the functional closing stage
# that follows repairs whatever setup these cells cost.
remove_fillers
set before [llength [hold_cells]]
global_route -start_incremental
unset_dont_use $plan_hold_cells
repair_hold $plan_hold_margin

# Delay the input ports' paths that hold by less than the level's port margin
# Flat timing counts the input ports' budgets from the mean over every register, the
# engines' included, and at FF that mean lies some ps before the top's own in the
# test modes. Hold cells go before each such endpoint, on its own branch of the net,
# where the functional closing found setup to spare, or else before the pin of the
# endpoint's fastest path that the closing found with setup to spare.
if {[info exists plan_port_hold_margin] && [info exists ::env(PORT_ENDS)] && [file exists $::env(PORT_ENDS)]} {
  set spared [dict create]
  set stream [open $::env(PORT_ENDS)]
  foreach line [split [string trim [read $stream]] "\n"] {
    lassign $line end port branch
    if {$port eq ""} {
      dict set spared $end {}
    } else {
      dict set spared $end $port $branch
    }
  }
  close $stream
  set scene [expr {[llength $corners] ? [list -corner fast] : {}}]

  set delayed 0
  set branches {}
  foreach port [all_inputs -no_clocks] {
    set paths [sta::find_timing_paths -from $port -path_delay min -group_path_count 64 \
      -endpoint_path_count 1 -slack_max $plan_port_hold_margin {*}$scene]
    foreach path $paths {
      set pin [sta::get_full_name [$path pin]]
      set slack [expr {[$path slack] * 1e12}]
      set port_name [get_full_name $port]
      if {![dict exists $spared $pin] || ([dict size [dict get $spared $pin]] > 0 && ![dict exists $spared $pin $port_name])} {
        puts [format "eco %s: no setup to spare at %s, left at %.1f ps from %s" $mode $pin $slack $port_name]
        continue
      }

      # Put the cells on the branch from this port where the endpoint itself has
      # no setup to spare, up to three until the endpoint meets the margin
      set branch [expr {[dict size [dict get $spared $pin]] > 0 ? [dict get $spared $pin $port_name] : ""}]
      set load [expr {$branch ne "" ? $branch : $pin}]
      if {$load in $branches} {
        continue
      }
      lappend branches $load
      for {set cells 1} {$cells <= 3} {incr cells} {
        insert_buffer -buffer_cell [lindex $plan_hold_cells 0] -load_pins [list $load] \
          -buffer_name hold_port_$delayed -net_name hold_port_net_$delayed
        incr delayed
        set now [expr {[[lindex [sta::find_timing_paths -to [get_pins $pin] -path_delay min {*}$scene] 0] slack] * 1e12}]
        if {$now >= $plan_port_hold_margin} {
          break
        }
      }
      puts [format "eco %s: %d hold cells before %s%s, %.1f ps from %s, then %.1f ps" $mode [expr {min($cells, 3)}] $load \
        [expr {$branch ne "" ? " on the branch to $pin" : ""}] $slack [get_full_name $port] $now]
    }
  }
}
set_dont_use $plan_hold_cells
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/6_eco_${mode}_drc.rpt

puts "eco $mode: hold repair added [expr {[llength [hold_cells]] - $before}] cells"

# Fill the rows again and check the layout
filler_placement $plan_fill_cells
connect_supplies
check_placement -verbose
check_supplies

write_stage $output
extract_stage $output
set scene [expr {[llength $corners] ? [list -corner fast] : {}}]
puts [format "eco %s: hold WNS %.1f ps after repair at fast" $mode [worst_slack -min {*}$scene]]
if {$output eq "final"} {
  write_netlist final final
} elseif {$output eq "7_capture"} {
  write_netlist 7_capture eco
}
