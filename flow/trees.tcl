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
# Each kind has a range of changes and the labels of the gap sets it moves.
proc chain_change {gap_sets labels counts delays ranges moves} {
  set kinds [dict keys $counts]
  set changes [lmap kind $kinds {lindex [dict get $ranges $kind] 0}]
  set tries {}
  set best 1e30
  while {1} {
    set worst 0.0
    foreach gaps $gap_sets label $labels {
      dict for {corner gap} $gaps {
        set left $gap
        foreach kind $kinds change $changes {
          if {$label in [dict get $moves $kind]} {
            set left [expr {$left - $change * [dict get $delays $kind $corner]}]
          }
        }
        set worst [expr {max($worst, abs($left))}]
      }
    }
    set moved [tcl::mathop::+ {*}[lmap change $changes {expr {abs($change)}}]]
    lappend tries [list $worst $moved $changes]
    set best [expr {min($best, $worst)}]

    # Step to the next combination of changes
    set index 0
    while {$index < [llength $kinds]} {
      lassign [dict get $ranges [lindex $kinds $index]] low high
      if {[lindex $changes $index] < $high} {
        lset changes $index [expr {[lindex $changes $index] + 1}]
        break
      }
      lset changes $index $low
      incr index
    }
    if {$index == [llength $kinds]} {
      break
    }
  }
  set near [lmap try $tries {expr {[lindex $try 0] <= $best + $::plan_tree_chain_slack ? $try : [continue]}}]
  set chosen [lindex [lsort -integer -index 1 [lsort -real -index 0 $near]] 0 2]
  set result [dict create]
  foreach kind $kinds change $chosen {
    dict set result $kind $change
  }
  return $result
}

# Return the delay in ps at every corner that one more cell of the functional
# root delay behind a clock port adds at the tree's root, measured on a cell
# put in and taken out again
proc root_step {port prefix} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  set before [root_arrivals [clock_root_net $port]]
  set inst [insert_buffer -net [$port_net getName] -buffer_cell $::plan_tree_root_cell \
    -buffer_name ${prefix}_trial -net_name ${prefix}_trial]
  set after [root_arrivals [clock_root_net $port]]
  remove_buffers [get_full_name $inst]
  dict map {corner time} $after {expr {$time - [dict get $before $corner]}}
}

# Return a gap dictionary as text, ps at each corner
proc gap_text {gaps} {
  join [lmap {corner gap} $gaps {format "%.1f ps at %s" $gap $corner}] ", "
}

# Delay each earlier tree of the plan's pairs until its registers that exchange
# data with the later tree meet the later tree's registers that exchange data
# with it, at the slow and the fast corner
# With insert, on global routes, the chain grows by its first kind of cell until
# the gap at the slow corner is under half a cell, in batches of at most
# plan_tree_chain_batch cells at the step last seen. The first cell takes the
# root gate's load and can even speed the tree up, so no step is taken from it.
# With adjust, on extracted wires, every kind is counted at once from its delay
# in the chain, which keeps to timing read in this session. The first kind
# slows from FF to SS about as the tree does, and the others one more and one
# less, so that together they set the fast corner against the slow one.
# The functional session records the difference between the two trees' roots,
# which in the test modes both hang on shift_clk_p0. The shift session derives
# the functional gap from it and its own, and sets the chain for both modes and
# a delay ahead of the configuration tree's root buffer, on the clock port's own
# path, for the functional mode alone: the modes' roots differ by the ports'
# paths, the core clock's loaded by the blocks' clock wires.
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
      set length $before
      while {[dict get $gaps slow] > $step / 2 && $length < $::plan_tree_chain_limit} {
        set count [expr {$step > 0 ? max(1, min($::plan_tree_chain_batch, round([dict get $gaps slow] / $step))) : 1}]
        set last [dict get $gaps slow]
        for {set index 0} {$index < $count} {incr index} {
          insert_buffer -net [[clock_root_net $earlier_port] getName] -buffer_cell $first \
            -buffer_name $prefix -net_name $prefix
        }
        estimate_parasitics -global_routing
        set gaps [tree_gaps $sides]
        if {$length > 0} {
          set step [expr {($last - [dict get $gaps slow]) / $count}]
        }
        incr length $count
      }
    } else {
      # Measure the chain, each kind's delay and the roots' difference
      set chain [delay_chain [clock_root_net $earlier_port] $prefix]
      set delays [chain_delays $chain]
      set counts [dict create]
      set ranges [dict create]
      set moves [dict create]
      foreach kind $::plan_tree_chain_cells {
        set count [llength [lmap inst $chain {expr {[[$inst getMaster] getName] eq $kind ? $inst : [continue]}}]]
        set reach [expr {$kind eq [lindex $::plan_tree_chain_cells 0] ? $::plan_tree_chain_limit : $::plan_tree_chain_trim}]
        dict set counts $kind $count
        dict set ranges $kind [list [expr {-$count}] $reach]
        dict set moves $kind [list func $mode]
        puts [format "trees: %d %s in the chain, %s a cell" $count $kind \
          [join [lmap {corner delay} [dict get $delays $kind] {format "%.2f ps at %s" $delay $corner}] ", "]]
      }
      set earlier_root [root_arrivals [clock_root_net $earlier_port]]
      set roots [dict map {corner time} [root_arrivals $later_root] {expr {$time - [dict get $earlier_root $corner]}}]
      set root_prefix ${earlier_port}_root_delay
      set port_net [[[ord::get_db_block] findBTerm $earlier_port] getNet]
      set root_cells [delay_chain $port_net $root_prefix]
      set gap_sets [list $gaps]
      set labels [list $mode]

      # Record the functional roots, or derive the functional gap from them and
      # let the functional root delay, which the test modes never see, take up
      # the difference
      if {$mode eq "func"} {
        set step [root_step $earlier_port $root_prefix]
        set stream [open $::build/tree_roots.tcl w]
        puts $stream [list set tree_roots($earlier_port) $roots]
        puts $stream [list set tree_root_step($earlier_port) $step]
        close $stream
      } else {
        source $::build/tree_roots.tcl
        set func_gaps [dict map {corner gap} $gaps \
          {expr {$gap + [dict get $tree_roots($earlier_port) $corner] - [dict get $roots $corner]}}]
        puts "trees: functional gap [gap_text $func_gaps], from the roots' difference in both modes"
        lappend gap_sets $func_gaps
        lappend labels func
        dict set counts root [llength $root_cells]
        dict set delays root $tree_root_step($earlier_port)
        dict set ranges root [list [expr {-[llength $root_cells]}] $::plan_tree_chain_trim]
        dict set moves root func
        puts [format "trees: %d %s ahead of the root, %s a cell" [llength $root_cells] $::plan_tree_root_cell \
          [join [lmap {corner delay} [dict get $delays root] {format "%.2f ps at %s" $delay $corner}] ", "]]
      }

      # Set both chains at once
      set changes [chain_change $gap_sets $labels $counts $delays $ranges $moves]
      set cells [dict create root [lmap inst $root_cells {$inst getName}]]
      foreach inst $chain {
        dict lappend cells [[$inst getMaster] getName] [$inst getName]
      }
      dict for {kind change} $changes {
        set names [expr {[dict exists $cells $kind] ? [dict get $cells $kind] : {}}]
        if {$change < 0} {
          remove_buffers {*}[lrange $names 0 [expr {-$change - 1}]]
        }
        for {set index 0} {$index < $change} {incr index} {
          if {$kind eq "root"} {
            insert_buffer -net [$port_net getName] -buffer_cell $::plan_tree_root_cell \
              -buffer_name $root_prefix -net_name $root_prefix
          } else {
            insert_buffer -net [[clock_root_net $earlier_port] getName] -buffer_cell $kind \
              -buffer_name $prefix -net_name $prefix
          }
        }
      }
      set added [join [lmap {kind change} $changes {
        format "%+d %s" $change [expr {$kind eq "root" ? "$::plan_tree_root_cell ahead of the root" : $kind}]
      }] ", "]
      foreach gap_set $gap_sets label $labels {
        set left [dict map {corner gap} $gap_set {
          set moved 0.0
          dict for {kind change} $changes {
            if {$label in [dict get $moves $kind]} {
              set moved [expr {$moved + $change * [dict get $delays $kind $corner]}]
            }
          }
          expr {$gap - $moved}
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

# Create the wide rule of the blocks' clock wires once in a layout
# A wire five times the minimum width carries a fifth of the resistance, whose
# delay is the same at every corner while the cells' delay scales, so the
# engines' arrivals follow the top's tree from SS to FF more closely.
proc wire_rule {} {
  lassign $::plan_wire_rule name widths spacings
  foreach rule [[ord::get_db_block] getNonDefaultRules] {
    if {[$rule getName] eq $name} {
      return
    }
  }
  create_ndr -name $name -width $widths -spacing $spacings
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
  if {[info exists ::plan_wire_rule]} {
    wire_rule
    for {set index 1} {$index <= $count} {incr index} {
      assign_ndr -ndr [lindex $::plan_wire_rule 0] -net ${prefix}${index}_net
    }
  }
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

# Return the clock pins of the registers that the given input ports reach
# through buffers and inverters alone
proc port_register_clocks {patterns} {
  set block [ord::get_db_block]
  set clocks {}
  set queue {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend queue [$bterm getNet]
        break
      }
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && $clock ne ""} {
        lappend clocks $clock
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return [lsort -unique $clocks]
}

# Return the input net of a net's driver when that is a buffer, else ""
# Inverters stop the walk, since a leaf lifted over one would change phase.
proc buffer_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [[[$driver getInst] findITerm A] getNet]
}

# Return an instance pin's arrival at the slow corner
proc slow_arrival {iterm} {
  dict get [corner_arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slow
}

# Lift each leaf whose port registers clock more than a bound past the mean at
# the slow corner: its buffer moves up the tree to the nearest ancestor net
# whose driver leads the buffer's input by the excess, or else to the highest
# net within the given levels. A net left without loads goes, with its driver.
# Return the nets whose wires changed.
proc lift_port_leaves {patterns late levels} {
  set block [ord::get_db_block]
  set mean [mean_clock_arrival core_clk slow]
  set leaves [dict create]
  foreach clock [port_register_clocks $patterns] {
    dict lappend leaves [[$clock getNet] getName] $clock
  }
  set changed {}
  dict for {leaf_name clocks} $leaves {
    set leaf [$block findNet $leaf_name]
    set latest [tcl::mathfunc::max {*}[lmap clock $clocks {slow_arrival $clock}]]
    set excess [expr {$latest - $mean - $late}]
    if {$excess <= 0 || [buffer_input $leaf] eq ""} {
      continue
    }
    set input [[[$leaf getFirstOutput] getInst] findITerm A]
    set parent [$input getNet]
    set at_input [slow_arrival $input]
    set target ""
    set gain 0
    set net [buffer_input $parent]
    for {set level 1} {$level <= $levels && $net ne ""} {incr level} {
      set target $net
      set gain [expr {$at_input - [slow_arrival [$net getFirstOutput]]}]
      if {$gain >= $excess} {
        break
      }
      set net [buffer_input $net]
    }
    if {$target eq ""} {
      continue
    }
    $input connect $target
    lappend changed $target
    puts [format "trees: leaf %s of %d port registers lifted from %s to %s, %+.1f ps from the mean at slow, %.1f ps expected back" \
      $leaf_name [llength $clocks] [$parent getName] [$target getName] [expr {$latest - $mean}] $gain]
    while {[buffer_input $parent] ne ""
           && [llength [lmap load [$parent getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]] == 0} {
      set above [buffer_input $parent]
      odb::dbInst_destroy [[$parent getFirstOutput] getInst]
      odb::dbNet_destroy $parent
      set changed [lsearch -all -inline -not -exact $changed $parent]
      set parent $above
    }
    lappend changed $parent
  }
  return [lsort -unique $changed]
}
