# Balance of clock trees that exchange data

# Return the output net of a clock port's first gate, past any tree buffers
proc clock_root_net {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set gates [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set output [$pin getNet]
        }
      }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets $output
      } else {
        dict set gates [$inst getName] $output
      }
    }
  }
  if {[dict size $gates] != 1} {
    error "clock port $port reaches [dict size $gates] gates past its buffers, not one"
  }
  return [lindex [dict values $gates] 0]
}

# Return the delay buffers behind a root net, in order from the root
proc delay_chain {root prefix} {
  set chain {}
  set net $root
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match ${prefix}* [$inst getName]]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      return $chain
    }
    lappend chain $next
    foreach pin [$next getITerms] {
      if {[$pin isOutputSignal]} {
        set net [$pin getNet]
      }
    }
  }
}

# Return the gap in ps between two clocks' mean register arrivals at the slow corner
proc tree_gap {later earlier} {
  expr {[mean_clock_arrival $later slow] - [mean_clock_arrival $earlier slow]}
}

# Delay each earlier tree of the plan's pairs to its later one, within the plan's gap
# With insert, buffers are only added one at a time. With adjust, the chain is
# lengthened or shortened at once by its own measured delay a buffer, which
# keeps to timing read in this session on extracted wires.
proc balance_trees {how} {
  foreach {later earlier port} $::plan_tree_pairs {
    set root [clock_root_net $port]
    set prefix ${earlier}_delay
    set gap [tree_gap $later $earlier]
    set before [llength [delay_chain $root $prefix]]
    if {$how eq "insert"} {
      # A new buffer takes over the root net's loads, so the root is found anew
      while {$gap > $::plan_tree_gap && [llength [delay_chain $root $prefix]] < 64} {
        insert_buffer -net [$root getName] -buffer_cell $::plan_tree_delay_cell \
          -buffer_name $prefix -net_name $prefix
        estimate_parasitics -global_routing
        set root [clock_root_net $port]
        set gap [tree_gap $later $earlier]
      }
    } elseif {abs($gap) > $::plan_tree_gap} {
      set chain [delay_chain $root $prefix]
      set first [lindex $chain 0]
      set last [lindex $chain end]
      set start [lindex [clock_pin_arrival [[$root getFirstOutput] getInst]] 1]
      set end [lindex [clock_pin_arrival $last] 1]
      set step [expr {($end - $start) / [llength $chain]}]
      set count [expr {round($gap / $step)}]
      if {$count < 0} {
        set count [expr {min(-$count, [llength $chain])}]
        remove_buffers [lmap inst [lrange $chain end-[expr {$count - 1}] end] {$inst getName}]
      } else {
        for {set index 0} {$index < $count} {incr index} {
          insert_buffer -net [$root getName] -buffer_cell $::plan_tree_delay_cell \
            -buffer_name $prefix -net_name $prefix
        }
      }
      puts [format "trees: %.1f ps a buffer on extracted wires" $step]
    }
    set after [llength [delay_chain [clock_root_net $port] $prefix]]
    puts [format "trees: %s tree %.1f ps before %s with %d delay buffers, %d before this stage" \
      $earlier $gap $later $after $before]
  }
}

# Return a cell output's clock and its arrival in ps at the slow corner
proc clock_pin_arrival {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      set name "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $name]
  if {![regexp {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising arrival at $name"
  }
  return [list $clock [expr {($early + $late) / 2.0}]]
}

# Return an instance pin's centre in database units
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Return a pin's rising arrival in ps at the slow corner, midway between early and late
proc pin_arrival {name} {
  set scene [expr {[llength $::corners] ? [list -scene slow] : {}}]
  with_output_to_variable text [list report_arrival {*}$scene -digits 3 $name]
  if {![regexp {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising arrival at $name"
  }
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  expr {($early + $late) / 2.0 - $edge}
}

# Lay a repeated clock wire from a net to a block's clock pin and return its first cell
# The wire runs from the net's driver down the west zone to the south strip
# and east along it to the pin, which lies on the block's south edge, with a
# repeater every plan_wire_spacing um. Repeaters are placed on that line and
# legalized afterwards.
proc lay_clock_wire {source_net iterm prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip_y [expr {round(([lindex $::plan_core 1] + 3.0) * $dbu)}]
  set driver [$source_net getFirstOutput]
  if {$driver ne "NULL" && $driver ne ""} {
    lassign [pin_centre $driver] from_x from_y
  } else {
    set box [[lindex [$source_net getBTerms] 0] getBBox]
    set from_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set from_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lassign [pin_centre $iterm] to_x to_y
  set down [expr {abs($from_y - $strip_y)}]
  set length [expr {$down + abs($to_x - $from_x) + abs($to_y - $strip_y)}]
  set count [expr {max(1, int(ceil(double($length) / ($::plan_wire_spacing * $dbu))) - 1)}]
  set step [expr {double($length) / ($count + 1)}]
  set master [[ord::get_db] findMaster $::plan_wire_repeater]
  $iterm disconnect
  set net $source_net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$index * $step}]
    if {$along <= $down} {
      set x $from_x
      set y [expr {round($from_y + ($strip_y - $from_y) * $along / $down)}]
    } else {
      set x [expr {round(min($to_x, $from_x + $along - $down))}]
      set y $strip_y
    }
    set inst [odb::dbInst_create $block $master $prefix$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set next [odb::dbNet_create $block ${prefix}${index}_net]
    $next setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $next
    if {$index == 1} {
      set first $inst
    }
    set net $next
  }
  $iterm connect $net
  puts [format "trees: %s to %s over %.0f um with %d repeaters" [$source_net getName] \
    [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [expr {double($length) / $dbu}] $count]
  return $first
}

# Delay a laid wire at its first cell until the pin's arrival comes within the
# plan's gap of the target, and report both
proc delay_clock_wire {first pin target prefix} {
  set added 0
  set arrival [pin_arrival $pin]
  while {$target - $arrival > $::plan_tree_gap && $added < 64} {
    insert_buffer -load_pins [get_pins [$first getName]/A] -buffer_cell $::plan_tree_delay_cell \
      -buffer_name $prefix -net_name $prefix
    incr added
    detailed_placement
    estimate_parasitics -placement
    set arrival [pin_arrival $pin]
  }
  puts [format "trees: %s at %.1f ps against a target of %.1f ps, %d delay buffers" $pin $arrival $target $added]
}

# Set a laid wire's delay cells again on extracted wires: add or take out as
# many as bring the pin nearest its target, at plan_delay_step ps a cell
proc adjust_clock_wire {first pin target prefix} {
  set block [ord::get_db_block]
  set arrival [pin_arrival $pin]
  set count [expr {round(($target - $arrival) / $::plan_delay_step)}]
  set chain {}
  set net [[$first findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq "" || ![string match ${prefix}* [[$driver getInst] getName]]} {
      break
    }
    lappend chain [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$count > 0} {
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -load_pins [get_pins [$first getName]/A] -buffer_cell $::plan_tree_delay_cell \
        -buffer_name $prefix -net_name $prefix
    }
  } elseif {$count < 0 && [llength $chain] > 0} {
    set count [expr {max($count, -[llength $chain])}]
    remove_buffers {*}[lrange $chain 0 [expr {-$count - 1}]]
  } else {
    set count 0
  }
  puts [format "trees: %s at %.1f ps against a target of %.1f ps on extracted wires, %+d delay cells, %d before" \
    $pin $arrival $target $count [llength $chain]]
}
