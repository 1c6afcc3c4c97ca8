# Taps that launch into the engines, on leaves of their own

# Return the first cell above a clock net that is not a buffer, inverter or delay cell
proc clock_source_cell {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Return the groups of an engine's broadcast and context taps: each group's
# name, the clock pins that hang on the ungated tree, and the flops' clock pins
# that its arrival is judged by. A tap's clock gate forms one group, judged by
# the flops behind it; the tap's ungated flops form the other.
proc tap_groups {index} {
  set block [ord::get_db_block]
  set groups {}
  foreach tap [list u_broadcast_tap$index u_context_tap$index] {
    set gates {}
    set gated {}
    set flops {}
    foreach inst [$block getInsts] {
      if {![string match "$tap.*" [$inst getName]]} {
        continue
      }
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
      }
      set source [clock_source_cell [$clock getNet]]
      if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        lappend gates $clock
      } elseif {$source ne "" && [regexp {^ICG} [[$source getMaster] getName]]
                && [string match "$tap.*" [$source getName]]} {
        lappend gated $clock
      } else {
        lappend flops $clock
      }
    }
    if {[llength $gates] == 0 || [llength $gated] == 0 || [llength $flops] == 0} {
      error "tap $tap has [llength $gates] gates, [llength $gated] gated and [llength $flops] ungated flops"
    }
    lappend groups [list ${tap}_gate $gates $gated] [list ${tap}_flops $flops $flops]
  }
  return $groups
}

# Return an instance pin's full name
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Return a pin's rising clock arrival in ps at a scene: early, late, or midway
proc arrival_at {name scene {which mid}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $name]
  if {![regexp {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising arrival at $name"
  }
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set value [dict get [dict create early $early late $late mid [expr {($early + $late) / 2.0}]] $which]
  expr {$value - $edge}
}

# Return the earliest early arrival and the mean late arrival of a list of clock pins at a scene
proc group_arrival {iterms scene} {
  set early [lmap iterm $iterms {arrival_at [iterm_name $iterm] $scene early}]
  set late [lmap iterm $iterms {arrival_at [iterm_name $iterm] $scene late}]
  list [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
}

# Return the mean register arrival of an engine at a scene, as a hold check
# into it sees it: its clock pin's late arrival and the engine's own insertion
# delay at that corner
proc engine_mean {engine clock scene} {
  set master [[[[ord::get_db_block] findInst $engine] getMaster] getName]
  set pin [expr {$clock eq "core_clk" ? "clk" : "shift_clk"}]
  set insertion [expr {$scene eq "fast" ? $::block_insertion_fast($master,$clock) : $::block_insertion($master,$clock)}]
  expr {[arrival_at $engine/$pin $scene late] + $insertion}
}

# Return the delay cells in front of a group's pins, nearest the pins first
proc tap_chain {iterm prefix} {
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq "" || ![string match ${prefix}* [[$driver getInst] getName]]} {
      return $chain
    }
    set inst [$driver getInst]
    lappend chain [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
}

# Move the input of the buffer that drives a pin from its net to the net above
# that net's driver, where the driver is a buffer of the tree
proc lift_leaf {iterm} {
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  set input [$buffer findITerm A]
  set shared [[$input getNet] getFirstOutput]
  if {$shared eq "NULL" || $shared eq ""} {
    return
  }
  set leaf [$shared getInst]
  if {![regexp {^BUF} [[$leaf getMaster] getName]]} {
    return
  }
  set above [[$leaf findITerm A] getNet]
  set net [$input getNet]
  $input disconnect
  $input connect $above

  # Take out the shared leaf where the group was its only load
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      return
    }
  }
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $net
}

# Delay each tap group until its earliest flop, on its early arrival, is
# clocked no earlier than the engine's mean register arrival plus the window
# at the fast corner, in
# rounds on the timing of this session, with the wires estimated from
# placement between rounds; the first round gives every group a leaf of its own
proc delay_taps {rounds} {
  set block [ord::get_db_block]
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match fake* [[$inst getMaster] getName]]} {
      regexp {(\d+)$} [$inst getName] -> index
      lappend engines [$inst getName] $index
    }
  }
  set groups {}
  foreach {engine index} $engines {
    foreach group [tap_groups $index] {
      lappend groups $engine {*}$group
    }
  }
  set step [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    foreach {engine name pins judged} $groups {
      set target [expr {[engine_mean $engine core_clk fast] + $::plan_tap_window}]
      lassign [group_arrival $judged fast] earliest mean
      set chain [tap_chain [lindex $pins 0] ${name}_clock_delay]
      set cell_step [expr {[dict exists $step $name] ? [dict get $step $name] : $::plan_tap_step}]
      # The slow corner asks less by the room, in its own steps
      set slow_need [expr {[engine_mean $engine core_clk slow] + $::plan_tap_window - $::plan_tap_slow_room
                           - [lindex [group_arrival $judged slow] 0]}]
      set need [expr {max($target - $earliest, $slow_need * $cell_step / $::plan_tap_step_slow)}]
      # Sign-off holds every register at a port of the top or of a block within
      # its skew limit of the clock's mean, so no group goes later than that
      # at both corners, on the midway arrivals that the limit takes
      set room 1e9
      foreach scene {fast slow} {
        set latest [tcl::mathfunc::max {*}[lmap pin $judged {arrival_at [iterm_name $pin] $scene}]]
        set scene_room [expr {[mean_clock_arrival core_clk $scene] + $::plan_tap_port_skew - $latest}]
        if {$scene eq "slow"} {
          set scene_room [expr {$scene_room * $cell_step / $::plan_tap_step_slow}]
        }
        set room [expr {min($room, $scene_room)}]
      }
      if {$need > $room} {
        puts [format "taps: %s held at %.1f ps of room under the port register limit, %.1f ps short of its window" \
          $name $room [expr {$need - $room}]]
        set need $room
      }
      set capped [expr {$need >= $room}]
      if {$round == 0 && [llength $chain] == 0} {
        set count [expr {max(1, int(ceil($need / $cell_step)))}]
      } elseif {$need > 0} {
        set count [expr {$capped ? int(floor($need / $cell_step)) : int(ceil($need / $cell_step))}]
      } elseif {$need < -$cell_step && [llength $chain] > 1} {
        set count [expr {-min([llength $chain] - 1, int(floor(-$need / $cell_step)))}]
      } else {
        set count 0
      }
      if {$count > 0} {
        for {set cell 0} {$cell < $count} {incr cell} {
          insert_buffer -load_pins [get_pins [lmap pin $pins {iterm_name $pin}]] -buffer_cell $::plan_tap_cell \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
          # Feed a new leaf from the net above the shared leaf, so that the
          # leaf of its own costs no delay by itself
          if {[llength $chain] == 0 && $cell == 0} {
            lift_leaf [lindex $pins 0]
          }
        }
        incr changed
      } elseif {$count < 0} {
        remove_buffers {*}[lrange $chain 0 [expr {-$count - 1}]]
        incr changed
      }
      dict set last $name [list $earliest [llength $chain]]
      puts [format "taps: %s earliest %.1f ps, mean late %.1f ps at fast against %.1f ps, %d cells, %+d" \
        $name $earliest $mean $target [llength $chain] $count]
    }
    # The last round's cells are timed by the stage that follows
    if {$changed == 0 || $round + 1 == $rounds} {
      break
    }
    estimate_parasitics -placement
    # Learn each group's delay a cell from the round
    foreach {engine name pins judged} $groups {
      lassign [dict get $last $name] before cells
      set now [llength [tap_chain [lindex $pins 0] ${name}_clock_delay]]
      if {$now != $cells} {
        set earliest [lindex [group_arrival $judged fast] 0]
        set measured [expr {($earliest - $before) / ($now - $cells)}]
        if {$measured > 1.0} {
          dict set step $name $measured
        }
      }
    }
  }
  return $groups
}

# Report each tap group's arrival against its engine's mean at both corners
proc report_taps {groups clock} {
  foreach {engine name pins judged} $groups {
    set line "taps: $name"
    foreach scene {slow fast} {
      set mean [engine_mean $engine $clock $scene]
      lassign [group_arrival $judged $scene] earliest average
      append line [format ", %s earliest %+.1f ps, mean late %+.1f ps" $scene [expr {$earliest - $mean}] [expr {$average - $mean}]]
    }
    puts "$line from the engine's mean, [llength [tap_chain [lindex $pins 0] ${name}_clock_delay]] cells"
  }
}

# Return the mean delay in ps of the cells of a list at a scene, input to output
proc cell_delay {names scene} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [arrival_at $name/Y $scene late] - [arrival_at $name/A $scene late]}]
  }
  expr {$total / [llength $names]}
}

# Return an engine's earliest launching tap flop at a scene
proc taps_earliest {index scene} {
  set earliest 1e9
  foreach {name pins judged} [join [tap_groups $index]] {
    set earliest [expr {min($earliest, [lindex [group_arrival $judged $scene] 0])}]
  }
  return $earliest
}

# Set an engine's clock wire at both corners, against its taps or against the
# top's mean: whole delay cells at the wire's start and cells of the tap flavor
# at the engine's pin, so that the engine's registers, on their late arrival,
# are clocked no later than the earliest tap flop less the window, or than the
# top's mean, at FF and as near it as the two cells' steps allow, and no more
# than the slow room later than that at SS
# The two cells scale unlike each other between the corners, so a pair of
# counts reaches both corners where one chain reaches only one.
proc solve_engine_wire {engine first prefix clock {against taps}} {
  regexp {(\d+)$} $engine -> index
  set pin [expr {$clock eq "core_clk" ? "clk" : "shift_clk"}]
  set coarse [tap_chain [$first findITerm A] $prefix]
  set fine [tap_chain [[ord::get_db_block] findITerm $engine/$pin] ${prefix}_fine]
  foreach scene {slow fast} {
    if {$against eq "taps"} {
      set target [expr {[taps_earliest $index $scene] - $::plan_tap_window}]
      set room $::plan_tap_slow_room
    } else {
      set target [mean_clock_arrival $clock $scene]
      set room $::plan_engine_slow_room
    }
    set error($scene) [expr {[engine_mean $engine $clock $scene] - $target}]
  }
  set coarse_step(slow) $::plan_delay_step
  set coarse_step(fast) $::plan_delay_step_fast
  set fine_step(slow) $::plan_tap_step_slow
  set fine_step(fast) $::plan_tap_step
  set best ""
  for {set add_coarse [expr {-[llength $coarse]}]} {$add_coarse <= 6} {incr add_coarse} {
    for {set add_fine [expr {-[llength $fine]}]} {$add_fine <= 12} {incr add_fine} {
      set slow [expr {$error(slow) + $add_coarse * $coarse_step(slow) + $add_fine * $fine_step(slow)}]
      set fast [expr {$error(fast) + $add_coarse * $coarse_step(fast) + $add_fine * $fine_step(fast)}]
      set feasible [expr {$fast <= 0 && $slow <= $room}]
      set key [list $feasible [expr {$feasible ? $fast : -$fast}] [expr {-abs($slow)}] [expr {-abs($add_coarse) - abs($add_fine)}]]
      if {$best eq "" || [compare_keys $key [lindex $best 0]] > 0} {
        set best [list $key $add_coarse $add_fine $slow $fast]
      }
    }
  }
  lassign $best key add_coarse add_fine slow fast
  if {$add_coarse > 0} {
    for {set cell 0} {$cell < $add_coarse} {incr cell} {
      insert_buffer -load_pins [get_pins [$first getName]/A] -buffer_cell $::plan_tree_delay_cell \
        -buffer_name $prefix -net_name $prefix
    }
  } elseif {$add_coarse < 0} {
    remove_buffers {*}[lrange $coarse 0 [expr {-$add_coarse - 1}]]
  }
  if {$add_fine > 0} {
    for {set cell 0} {$cell < $add_fine} {incr cell} {
      insert_buffer -load_pins [get_pins $engine/$pin] -buffer_cell $::plan_tap_cell \
        -buffer_name ${prefix}_fine -net_name ${prefix}_fine
    }
  } elseif {$add_fine < 0} {
    remove_buffers {*}[lrange $fine 0 [expr {-$add_fine - 1}]]
  }
  puts [format "taps: %s/%s %+.1f ps at slow and %+.1f ps at fast from its target (%s), %+d delay cells of %d, %+d fine cells of %d, expected %+.1f and %+.1f ps" \
    $engine $pin $error(slow) $error(fast) $against $add_coarse [llength $coarse] $add_fine [llength $fine] $slow $fast]
}

# Compare two lists of numbers in order, as -1, 0 or 1
proc compare_keys {first second} {
  foreach a $first b $second {
    if {$a > $b} {
      return 1
    }
    if {$a < $b} {
      return -1
    }
  }
  return 0
}
