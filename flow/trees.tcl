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
