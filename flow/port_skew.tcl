# Port register ECO of the routed top

source [file join [file dirname [info script]] common.tcl]
set output $::env(OUTPUT_STAGE)

# Read the routed layout with its extracted wires in the functional mode
set ::clock_tree_built 1
read_stage $::env(INPUT_STAGE) 1
source $flow_dir/${level}_settings.tcl
source $flow_dir/taps.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
set scenes {slow fast}

# Allow each register this many ps after the mean of core_clk
# Sign-off allows a share of the period; the margin covers the few ps by which
# its flat timing and the new wires can differ from this session.
set period [get_property [get_clocks core_clk] period]
set limit [expr {$period * $::env(PORT_SKEW_SHARE) / 100.0 - $::env(PORT_SKEW_MARGIN)}]
puts [format "ports: limit %.2f ps after the mean of core_clk (%g%% of %.1f ps less %g ps)" \
  $limit $::env(PORT_SKEW_SHARE) $period $::env(PORT_SKEW_MARGIN)]

# Return each register clock pin of core_clk with its midway arrivals at both
# corners, then the same after the mean
proc register_offsets {} {
  foreach scene $::scenes {
    set mean($scene) [mean_clock_arrival core_clk $scene]
  }
  set offsets [dict create]
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [get_full_name $pin]
    set arrivals [lmap scene $::scenes {arrival_at $name $scene}]
    dict set offsets $name [concat $arrivals [lmap arrival $arrivals scene $::scenes {expr {$arrival - $mean($scene)}}]]
  }
  return $offsets
}

# Return the number of input pins on a net
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Report the worst slacks of both checks at both corners
proc report_slacks {label} {
  foreach scene $::scenes {
    puts [format "ports: %s, setup WNS %.1f ps and hold WNS %.1f ps at %s" $label \
      [worst_slack -max -corner $scene] [worst_slack -min -corner $scene] $scene]
  }
}
report_slacks before

# Find the registers that clock too late at either corner
set before [register_offsets]
set late {}
dict for {name offsets} $before {
  if {[tcl::mathfunc::max {*}[lrange $offsets 2 3]] > $limit} {
    lappend late $name
  }
}
puts "ports: [llength $late] of [dict size $before] registers of core_clk over the limit"

# Walk each late tap flop's own chain up from its clock pin, and take off cells
# until the arrival at the input of the last one taken lies inside the limit
# A chain cell that drives other pins too stays, since taking it out would
# move them as well; the flop is then only reported.
set removed {}
set changed {}
foreach name $late {
  lassign [lrange [dict get $before $name] 2 3] slow fast
  if {![regexp {^u_(broadcast|context)_tap[0-9]+\.} $name]} {
    puts [format "ports: %s is no tap flop, left at %+.1f ps at slow, %+.1f ps at fast" $name $slow $fast]
    continue
  }
  set net [[$block findITerm $name] getNet]
  set cells {}
  set expected {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq "" || ![string match *_clock_delay* [[$driver getInst] getName]]} {
      puts "ports: $name has no delay cell left to take off"
      break
    }
    set cell [[$driver getInst] getName]
    set loads [net_loads $net]
    if {$loads > 1} {
      puts "ports: $cell drives $loads pins, so it stays before $name"
      break
    }
    lappend cells $cell
    set expected [lmap scene $scenes {expr {[arrival_at $cell/A $scene] - [mean_clock_arrival core_clk $scene]}}]
    if {[tcl::mathfunc::max {*}$expected] <= $limit} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[llength $cells] == 0} {
    continue
  }
  lappend removed {*}$cells
  lappend changed $name $cells $expected
  puts [format "ports: %s takes off %d cells, expected %+.1f ps at slow, %+.1f ps at fast" $name [llength $cells] {*}$expected]
}

# Take the cells off and route the joined nets again
if {[llength $removed] > 0} {
  remove_fillers
  global_route -start_incremental
  remove_buffers {*}$removed
  foreach {name cells expected} $changed {
    set wire [[[$block findITerm $name] getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/8_port_skew_congestion.rpt
  detailed_route -output_drc $reports/8_port_skew_drc.rpt
  filler_placement $plan_fill_cells
  connect_supplies
  check_placement -verbose
  check_supplies
  write_stage 8_port_skew
  extract_stage 8_port_skew
}

# Return the worst hold slack in ps of the paths that start or end at the changed flops
proc changed_hold {changed} {
  set worst 1e9
  foreach {name cells expected} $changed {
    set inst [get_cells [file dirname $name]]
    foreach scene $::scenes {
      foreach side {-from -to} {
        set path [lindex [sta::find_timing_paths $side $inst -path_delay min -corner $scene] 0]
        if {$path ne ""} {
          set worst [expr {min($worst, [$path slack] * 1e12)}]
        }
      }
    }
  }
  return $worst
}

# Repair hold only where a path through a changed flop falls under the level's margin
set hold [expr {[llength $changed] ? [changed_hold $changed] : 1e9}]
if {[llength $changed] > 0} {
  puts [format "ports: worst hold through the changed flops %.1f ps against the %g ps margin" $hold $plan_hold_margin]
}
if {$hold < $plan_hold_margin} {
  keep_clock_trees
  set hold_before [llength [hold_cells]]
  remove_fillers
  global_route -start_incremental
  unset_dont_use $plan_hold_cells
  repair_hold $plan_hold_margin
  set_dont_use $plan_hold_cells
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/8_port_skew_hold_drc.rpt
  filler_placement $plan_fill_cells
  connect_supplies
  check_placement -verbose
  check_supplies
  puts "ports: hold repair added [expr {[llength [hold_cells]] - $hold_before}] cells"
}

# Delay the input ports' paths that flat timing holds by less than its margin
# Flat timing counts the ports' budgets from the mean over every register, the
# engines' included, which lies some ps before the top's own at FF in the test
# modes. Each such path takes hold cells where the functional closing found
# setup to spare, before its endpoint or on the branch from its port, until its
# hold from the port in this session has grown by the missing ps.
set missing [dict create]
foreach file $::env(FLAT_HOLD_LISTS) {
  set stream [open $file]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line end port slack
    set short [expr {$::env(FLAT_HOLD_MARGIN) - $slack}]
    if {![dict exists $missing [list $end $port]] || $short > [dict get $missing [list $end $port]]} {
      dict set missing [list $end $port] $short
    }
  }
  close $stream
}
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
puts "ports: [dict size $missing] input port paths under flat timing's $::env(FLAT_HOLD_MARGIN) ps hold margin"
if {[dict size $missing] > 0} {
  remove_fillers
  global_route -start_incremental
  unset_dont_use $plan_hold_cells
  set loads {}
  set added 0
  dict for {key short} $missing {
    lassign $key end port
    if {![dict exists $spared $end] || ([dict size [dict get $spared $end]] > 0 && ![dict exists $spared $end $port])} {
      puts [format "ports: no setup to spare at %s, flat hold from %s short by %.1f ps" $end $port $short]
      continue
    }
    set branch [expr {[dict size [dict get $spared $end]] > 0 ? [dict get $spared $end $port] : ""}]
    set load [expr {$branch ne "" ? $branch : $end}]
    if {$load in $loads} {
      continue
    }
    lappend loads $load
    set was [expr {[[lindex [sta::find_timing_paths -from [get_ports $port] -to [get_pins $end] -path_delay min -corner fast] 0] slack] * 1e12}]
    for {set cells 1} {$cells <= 3} {incr cells} {
      insert_buffer -buffer_cell [lindex $plan_hold_cells 0] -load_pins [list $load] \
        -buffer_name hold_flat_$added -net_name hold_flat_net_$added
      incr added
      set now [expr {[[lindex [sta::find_timing_paths -from [get_ports $port] -to [get_pins $end] -path_delay min -corner fast] 0] slack] * 1e12}]
      if {$now - $was >= $short} {
        break
      }
    }
    puts [format "ports: %d hold cells before %s%s, flat hold from %s short by %.1f ps, %.1f ps gained" \
      [expr {min($cells, 3)}] $load [expr {$branch ne "" ? " on the branch to $end" : ""}] $port $short [expr {$now - $was}]]
  }
  set_dont_use $plan_hold_cells
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/8_flat_hold_drc.rpt
  filler_placement $plan_fill_cells
  connect_supplies
  check_placement -verbose
  check_supplies
  puts "ports: $added hold cells for flat timing's hold"
}

# Write the final layout and its wires
write_stage $output
extract_stage $output
write_netlist $output $output

# Report each changed flop and the worst slacks
set after [register_offsets]
foreach {name cells expected} $changed {
  set line "ports: $name took off [join $cells {, }]"
  foreach scene $scenes index {0 1} {
    set was [lindex [dict get $before $name] $index]
    set now [lindex [dict get $after $name] $index]
    set was_offset [lindex [dict get $before $name] $index+2]
    set now_offset [lindex [dict get $after $name] $index+2]
    append line [format ", %s %.1f to %.1f ps (%+.1f to %+.1f ps from the mean)" $scene $was $now $was_offset $now_offset]
  }
  puts $line
}
set over 0
dict for {name offsets} $after {
  if {[tcl::mathfunc::max {*}[lrange $offsets 2 3]] > $period * $::env(PORT_SKEW_SHARE) / 100.0} {
    puts [format "ports: %s still over sign-off's limit, %+.1f ps at slow, %+.1f ps at fast" $name {*}[lrange $offsets 2 3]]
    incr over
  }
}
report_slacks after
puts "ports: [expr {[llength $changed] / 3}] flops changed, $over registers over sign-off's limit"
