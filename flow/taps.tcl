# Taps that launch into the engines, on leaves of their own

# Return the first cell above a clock net that is not a buffer, inverter or delay cell
proc clock_source_cell {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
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

# Return a pin's rising clock arrival in ps at a scene, midway between early and late
proc arrival_at {name scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $name]
  if {![regexp {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising arrival at $name"
  }
  set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  expr {($early + $late) / 2.0 - $edge}
}

# Return the earliest and the mean arrival of a list of clock pins at a scene
proc group_arrival {iterms scene} {
  set values [lmap iterm $iterms {arrival_at [iterm_name $iterm] $scene}]
  list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Return the mean register arrival of an engine at a scene: its clock pin's
# arrival and the engine's own insertion delay at that corner
proc engine_mean {engine clock scene} {
  set master [[[[ord::get_db_block] findInst $engine] getMaster] getName]
  set pin [expr {$clock eq "core_clk" ? "clk" : "shift_clk"}]
  set insertion [expr {$scene eq "fast" ? $::block_insertion_fast($master,$clock) : $::block_insertion($master,$clock)}]
  expr {[arrival_at $engine/$pin $scene] + $insertion}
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

# Delay each tap group until its earliest flop is clocked no earlier than the
# engine's mean register arrival plus the window at the fast corner, in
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
      set need [expr {$target - $earliest}]
      if {$round == 0 && [llength $chain] == 0} {
        set count [expr {max(1, int(ceil($need / $cell_step)))}]
      } elseif {$need > 0} {
        set count [expr {int(ceil($need / $cell_step))}]
      } elseif {$need < -$cell_step && [llength $chain] > 1} {
        set count [expr {-min([llength $chain] - 1, int(floor(-$need / $cell_step)))}]
      } else {
        set count 0
      }
      if {$count > 0} {
        for {set cell 0} {$cell < $count} {incr cell} {
          insert_buffer -load_pins [get_pins [lmap pin $pins {iterm_name $pin}]] -buffer_cell $::plan_tap_cell \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
        }
        incr changed
      } elseif {$count < 0} {
        remove_buffers {*}[lrange $chain 0 [expr {-$count - 1}]]
        incr changed
      }
      dict set last $name [list $earliest [llength $chain]]
      puts [format "taps: %s earliest %.1f ps, mean %.1f ps at fast against %.1f ps, %d cells, %+d" \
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
      append line [format ", %s earliest %+.1f mean %+.1f ps" $scene [expr {$earliest - $mean}] [expr {$average - $mean}]]
    }
    puts "$line from the engine's mean, [llength [tap_chain [lindex $pins 0] ${name}_clock_delay]] cells"
  }
}

# Set the wire of the engine that shares the top's shift phase so that its
# registers are clocked no later than the earliest tap flop less the window at
# the fast corner: whole delay cells first, rounded down, then cells of the
# tap flavor for the rest
proc align_engine_to_taps {engine first prefix clock} {
  regexp {(\d+)$} $engine -> index
  set earliest 1e9
  foreach {name pins judged} [join [tap_groups $index]] {
    set earliest [expr {min($earliest, [lindex [group_arrival $judged fast] 0])}]
  }
  set master [[[[ord::get_db_block] findInst $engine] getMaster] getName]
  set target [expr {$earliest - $::plan_tap_window - $::block_insertion_fast($master,$clock)}]
  set arrival [arrival_at $engine/shift_clk fast]
  set delta [expr {$target - $arrival}]
  set chain [tap_chain [$first findITerm A] $prefix]
  set coarse [expr {int(floor($delta / $::plan_delay_step_fast))}]
  if {$coarse < -[llength $chain]} {
    set coarse [expr {-[llength $chain]}]
  }
  if {$coarse > 0} {
    for {set cell 0} {$cell < $coarse} {incr cell} {
      insert_buffer -load_pins [get_pins [$first getName]/A] -buffer_cell $::plan_tree_delay_cell \
        -buffer_name $prefix -net_name $prefix
    }
  } elseif {$coarse < 0} {
    remove_buffers {*}[lrange $chain 0 [expr {-$coarse - 1}]]
  }
  set rest [expr {$delta - $coarse * $::plan_delay_step_fast}]
  set fine [expr {max(0, int(floor($rest / $::plan_tap_step)))}]
  for {set cell 0} {$cell < $fine} {incr cell} {
    insert_buffer -load_pins [get_pins $engine/shift_clk] -buffer_cell $::plan_tap_cell \
      -buffer_name ${prefix}_fine -net_name ${prefix}_fine
  }
  puts [format "taps: %s/shift_clk at %.1f ps at fast against %.1f ps from the taps' earliest %.1f ps, %+d delay cells, %d before, %d fine cells" \
    $engine $arrival $target $earliest $coarse [llength $chain] $fine]
}
