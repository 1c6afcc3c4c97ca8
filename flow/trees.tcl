# Balance of clock trees that exchange data

# Return the output net of a clock port's first gate, past any tree buffers and
# beside the blocks' clock wires
proc clock_root_net {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set gates [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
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

# Return a pin's rising arrival in ps at every corner, midway between early and
# late, counted from its clock's edge
proc corner_arrivals {name} {
  set times {}
  foreach corner $::corners {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $name]
    if {![regexp {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      error "no rising arrival at $name"
    }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    dict set times $corner [expr {($early + $late) / 2.0 - $edge}]
  }
  return $times
}

# Return the mean arrival of some pins at every corner
proc mean_arrivals {pins} {
  foreach corner $::corners {
    set sum($corner) 0.0
  }
  foreach pin $pins {
    dict for {corner time} [corner_arrivals $pin] {
      set sum($corner) [expr {$sum($corner) + $time}]
    }
  }
  set means {}
  foreach corner $::corners {
    dict set means $corner [expr {$sum($corner) / [llength $pins]}]
  }
  return $means
}

# Return the registers below a root net, past tree cells and clock gates, as a
# dictionary of the timer's instance names, which have no escapes, and their
# clock pins
proc tree_registers {root} {
  set registers [dict create]
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            lappend nets [$pin getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict set registers [string map {\\ {}} [$inst getName]] [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $registers
}

# Return the clock pins of the registers on each side of two trees that exchange
# data, from the hold paths between them at the fast corner
# Scan inputs are left out: the top's chains are stitched again after the trees
# are balanced.
proc crossing_registers {later_root earlier_root} {
  set trees [dict create later [tree_registers $later_root] earlier [tree_registers $earlier_root]]
  set sides [dict create later {} earlier {}]
  foreach {from to} {earlier later later earlier} {
    set paths [find_timing_paths -from [get_pins [dict values [dict get $trees $from]]] \
      -to [get_cells [dict keys [dict get $trees $to]]] -path_delay min -corner fast \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      set end [get_full_name [$path pin]]
      if {[string match */SI $end]} {
        continue
      }
      set start [get_full_name [$path startpoint]]
      dict set sides $from [string range $start 0 [string last / $start]-1] 1
      dict set sides $to [string range $end 0 [string last / $end]-1] 1
    }
  }
  dict map {side names} $sides {
    lmap name [dict keys $names] {dict get $trees $side $name}
  }
}

# Return the gap in ps at every corner between the later and the earlier side
proc tree_gaps {sides} {
  set later [mean_arrivals [dict get $sides later]]
  set earlier [mean_arrivals [dict get $sides earlier]]
  dict map {corner time} $later {expr {$time - [dict get $earlier $corner]}}
}

# Return the arrival at a root net's driver at every corner
proc root_arrivals {net} {
  set driver [$net getFirstOutput]
  corner_arrivals [[$driver getInst] getName]/[[$driver getMTerm] getName]
}

# Return each kind of chain cell's delay in ps at every corner, measured in the
# chain; a kind that the chain lacks is measured in place of its first cell
proc chain_delays {chain} {
  set delays {}
  foreach kind $::plan_tree_chain_cells {
    set cells [lmap inst $chain {expr {[[$inst getMaster] getName] eq $kind ? $inst : [continue]}}]
    set swapped ""
    if {[llength $cells] == 0} {
      set swapped [lindex $chain 0]
      set master [$swapped getMaster]
      $swapped swapMaster [[ord::get_db] findMaster $kind]
      set cells [list $swapped]
    }
    foreach corner $::corners {
      set sum($corner) 0.0
    }
    foreach inst $cells {
      set input [corner_arrivals [$inst getName]/A]
      dict for {corner time} [corner_arrivals [$inst getName]/Y] {
        set sum($corner) [expr {$sum($corner) + $time - [dict get $input $corner]}]
      }
    }
    foreach corner $::corners {
      dict set delays $kind $corner [expr {$sum($corner) / [llength $cells]}]
    }
    if {$swapped ne ""} {
      $swapped swapMaster $master
    }
  }
  return $delays
}

# Return the change in each kind's count that brings the worst of the gaps
# nearest zero; among changes within plan_tree_chain_slack ps of the best, the
# one that moves the fewest cells
proc chain_change {gap_sets counts delays} {
  lassign $::plan_tree_chain_cells first second
  set tries {}
  set best 1e30
  for {set add_first [expr {-[dict get $counts $first]}]} {$add_first <= $::plan_tree_chain_limit} {incr add_first} {
    for {set add_second [expr {-[dict get $counts $second]}]} {$add_second <= $::plan_tree_chain_limit} {incr add_second} {
      if {[tcl::mathop::+ {*}[dict values $counts]] + $add_first + $add_second > $::plan_tree_chain_limit} {
        break
      }
      set worst 0.0
      foreach gaps $gap_sets {
        dict for {corner gap} $gaps {
          set left [expr {$gap - $add_first * [dict get $delays $first $corner] \
            - $add_second * [dict get $delays $second $corner]}]
          set worst [expr {max($worst, abs($left))}]
        }
      }
      lappend tries [list $worst [expr {abs($add_first) + abs($add_second)}] $add_first $add_second]
      set best [expr {min($best, $worst)}]
    }
  }
  set near [lmap try $tries {expr {[lindex $try 0] <= $best + $::plan_tree_chain_slack ? $try : [continue]}}]
  lassign [lindex [lsort -integer -index 1 [lsort -real -index 0 $near]] 0] worst moved add_first add_second
  dict create $first $add_first $second $add_second
}

# Return a gap dictionary as text, ps at each corner
proc gap_text {gaps} {
  join [lmap {corner gap} $gaps {format "%.1f ps at %s" $gap $corner}] ", "
}

# Delay each earlier tree of the plan's pairs until its registers that exchange
# data with the later tree meet the later tree's registers that exchange data
# with it, at the slow and the fast corner
# With insert, on global routes, the chain grows by its first kind of cell until
# the gap at the slow corner is under half a cell; the first cell, which takes
# the root gate's load, can even speed the tree up, so cells go one at a time
# until a step is seen. With adjust, on extracted
# wires, both kinds are counted at once from their delays in the chain, which
# keeps to timing read in this session. The first kind is one of the tree's own
# buffers, so the chain slows with the tree from FF to SS, and the second, an
# LVT buffer, slows more and so sets the fast corner against the slow one.
# The functional session records the difference between the two trees' roots,
# which in the test modes both hang on shift_clk_p0; the shift session then
# derives the functional gap from its own and sets the chain midway between the
# two modes, where the roots differ by the clock ports' own paths.
proc balance_trees {how {mode func}} {
  foreach {later_port earlier_port} $::plan_tree_pairs {
    set prefix ${earlier_port}_delay
    set later_root [clock_root_net $later_port]
    set sides [crossing_registers $later_root [clock_root_net $earlier_port]]
    set gaps [tree_gaps $sides]
    set before [llength [delay_chain [clock_root_net $earlier_port] $prefix]]
    puts [format "trees: %s tree against %s at %d and %d crossing registers in %s mode, gap %s" \
      $earlier_port $later_port [llength [dict get $sides earlier]] [llength [dict get $sides later]] \
      $mode [gap_text $gaps]]

    if {$how eq "insert"} {
      set first [lindex $::plan_tree_chain_cells 0]
      set step 0.0
      while {[dict get $gaps slow] > $step / 2
             && [llength [delay_chain [clock_root_net $earlier_port] $prefix]] < $::plan_tree_chain_limit} {
        set count [expr {$step > 0 ? max(1, round([dict get $gaps slow] / $step)) : 1}]
        set last [dict get $gaps slow]
        for {set index 0} {$index < $count} {incr index} {
          insert_buffer -net [[clock_root_net $earlier_port] getName] -buffer_cell $first \
            -buffer_name $prefix -net_name $prefix
        }
        estimate_parasitics -global_routing
        set gaps [tree_gaps $sides]
        set step [expr {($last - [dict get $gaps slow]) / $count}]
      }
    } else {
      set earlier_root [root_arrivals [clock_root_net $earlier_port]]
      set roots [dict map {corner time} [root_arrivals $later_root] {expr {$time - [dict get $earlier_root $corner]}}]
      set gap_sets [list $gaps]
      set labels [list $mode]
      if {$mode eq "func"} {
        set stream [open $::build/tree_roots.tcl w]
        puts $stream [list set tree_roots($earlier_port) $roots]
        close $stream
      } else {
        source $::build/tree_roots.tcl
        set func_gaps [dict map {corner gap} $gaps \
          {expr {$gap + [dict get $tree_roots($earlier_port) $corner] - [dict get $roots $corner]}}]
        puts "trees: functional gap [gap_text $func_gaps], from the roots' difference in both modes"
        lappend gap_sets $func_gaps
        lappend labels func
      }
      set chain [delay_chain [clock_root_net $earlier_port] $prefix]
      set delays [chain_delays $chain]
      set counts [dict create]
      foreach kind $::plan_tree_chain_cells {
        dict set counts $kind [llength [lmap inst $chain {expr {[[$inst getMaster] getName] eq $kind ? $inst : [continue]}}]]
        puts [format "trees: %d %s in the chain, %s a cell" [dict get $counts $kind] $kind \
          [join [lmap {corner delay} [dict get $delays $kind] {format "%.2f ps at %s" $delay $corner}] ", "]]
      }
      set changes [chain_change $gap_sets $counts $delays]
      dict for {kind change} $changes {
        if {$change < 0} {
          set names [lmap inst $chain {expr {[[$inst getMaster] getName] eq $kind ? [$inst getName] : [continue]}}]
          remove_buffers {*}[lrange $names 0 [expr {-$change - 1}]]
        }
        for {set index 0} {$index < $change} {incr index} {
          insert_buffer -net [[clock_root_net $earlier_port] getName] -buffer_cell $kind \
            -buffer_name $prefix -net_name $prefix
        }
      }
      set added [join [lmap {kind change} $changes {format "%+d %s" $change $kind}] ", "]
      foreach gap_set $gap_sets label $labels {
        set left [dict map {corner gap} $gap_set {
          expr {$gap - [tcl::mathop::+ {*}[lmap {kind change} $changes {expr {$change * [dict get $delays $kind $corner]}}]]}
        }]
        set worst [tcl::mathfunc::max {*}[lmap gap [dict values $left] {expr {abs($gap)}}]]
        set verdict [expr {$worst <= $::plan_tree_gap ? "within" : "outside"}]
        puts "trees: $added, $label gap left [gap_text $left], $verdict the plan's $::plan_tree_gap ps"
      }
    }
    set after [llength [delay_chain [clock_root_net $earlier_port] $prefix]]
    puts [format "trees: %s tree with %d delay cells, %d before this stage" $earlier_port $after $before]
  }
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
