# Clock tree stage

source [file join [file dirname [info script]] common.tcl]

read_stage 3_place
source $flow_dir/${level}_settings.tcl
set block [ord::get_db_block]
set reports $build/reports

# Take the memories off their clock nets
# Left on, they get a tree of their own that is clocked well apart from the
# registers that write and read them, so they join the register tree below.
set memory_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend memory_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $memory_pins] memory clock pins held off the tree"

# Take the blocks' clock pins off their nets as well
# Each block gets a repeated wire of its own after the tree, delayed so that
# its registers meet the tree's mean: a block's pin must lead the registers
# by the block's own insertion delay, which the tree builder counts from the
# latest register of the block's view rather than from its mean.
set block_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fake* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend block_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "cts: [llength $block_pins] block clock pins held off the tree"

# Build the trees from LVT buffers
# The tool's own bounds on skew and latency come from its hook.
set cts_tool_args {}
run_hook cts
clock_tree_synthesis -root_buf $plan_clock_root -buf_list $plan_clock_buffers \
  -sink_clustering_size $plan_clock_cluster -sink_clustering_max_diameter $plan_clock_diameter \
  -apply_ndr root_only {*}$cts_tool_args

# Even the trees out where the tools offer a step for it
run_hook cts_even

# Return the driver of a net when it is a buffer or inverter of the tree
proc tree_cell_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  set input ""
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
      set input $iterm
    }
  }
  if {$inputs != 1 || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
    return ""
  }
  return [$input getNet]
}

# Return a clock pin's arrival at the slow corner in ps, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising arrival at $pin"
  }
  return [list $clock [expr {($early + $late) / 2.0}]]
}

# Connect a memory's clock pins to a net, through their buffer where they have
# one, which then stands at the given place; with no net, take them off again
proc hang_memory {iterms net location} {
  set leaf [[lindex $iterms 0] getNet]
  set buffer ""
  if {$leaf ne "NULL" && [string match memory_clock_net* [$leaf getName]]} {
    set buffer [[$leaf getFirstOutput] getInst]
  }
  if {$net eq ""} {
    if {$buffer ne ""} {
      [$buffer findITerm A] disconnect
    } else {
      foreach iterm $iterms {
        $iterm disconnect
      }
    }
    return
  }
  if {$buffer ne ""} {
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}$location
  } else {
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
  estimate_parasitics -placement
}

# Return the mean arrival of a memory's clock pins at the slow corner
proc mean_memory_arrival {pin_names} {
  expr {[tcl::mathop::+ {*}[lmap name $pin_names {lindex [clock_arrival $name] 1}]] / [llength $pin_names]}
}

# Time the tree as built
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each memory on its own register tree, a set lead ahead of the registers
# A net qualifies when only buffers and inverters lie between it and the
# memory's former net, so it carries the same clock and gating. The lead covers
# hold at the memory's inputs, 50 ps in its view, and lets its read data leave
# early. Where the settings list the inputs that each clock pin times, the lead
# counts from the registers that launch into them, not from the clock's mean.
# Where they name a memory buffer, the memory's clock pins get a leaf net of
# their own from a tree buffer whose input may go on any qualifying net, inner
# ones included: the pins then never load a net that drives subtrees, where five
# memory clock pins had put 12 port registers up to 121 ps past the mean at SS.
# Otherwise the pins go straight onto one of the nets nearest them that clock
# registers.
set dbu [$block getDbUnitsPerMicron]
set own_leaf [info exists plan_memory_buffer]
set register_clocks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_clocks [get_full_name $pin] 1
}
set memories [dict create]
foreach item $memory_pins {
  lassign $item iterm root_name
  dict lappend memories [list [[$iterm getInst] getName] $root_name] $iterm
}
set memory_index 0
dict for {key iterms} $memories {
  lassign $key macro_name root_name
  set root [$block findNet $root_name]
  set pin_names [lmap iterm $iterms {expr {"$macro_name/[[$iterm getMTerm] getName]"}}]
  set box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Collect the tree nets that carry the memory's clock
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && $net ne $root} {
      continue
    }
    set sinks 0
    set macros 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[[[$load getInst] getMaster] isBlock]} {
        incr macros
      } elseif {[[$load getMTerm] getSigType] eq "CLOCK"} {
        incr sinks
      }
    }
    if {$own_leaf ? $macros > 0 : $sinks == 0} {
      continue
    }
    set step $net
    set joined 0
    for {set depth 0} {$depth < 32 && $step ne ""} {incr depth} {
      if {$step eq $root} {
        set joined 1
        break
      }
      set step [tree_cell_input $step]
    }
    set driver [$net getFirstOutput]
    if {!$joined || $driver eq "NULL" || $driver eq ""} {
      continue
    }
    # Measure from the net's pin nearest the memory, where its buffer would stand
    set driver_box [[$driver getInst] getBBox]
    set distance [expr {abs([$driver_box xMin] - $pin_x) + abs([$driver_box yMin] - $pin_y)}]
    set location [list [$driver_box xMin] [$driver_box yMin]]
    if {$own_leaf} {
      foreach load [$net getITerms] {
        set load_box [[$load getInst] getBBox]
        set load_distance [expr {abs([$load_box xMin] - $pin_x) + abs([$load_box yMin] - $pin_y)}]
        if {$load_distance < $distance} {
          set distance $load_distance
          set location [list [$load_box xMin] [$load_box yMin]]
        }
      }
      if {$distance > $plan_memory_reach * $dbu} {
        continue
      }
    }
    lappend candidates [list $net $driver $distance $location]
  }
  if {[llength $candidates] == 0} {
    error "no net of $root_name for $macro_name"
  }
  set candidates [lsort -real -index 2 $candidates]

  # Aim at the launching registers' mean, or at the clock's, less the lead
  # Registers of other clocks are left out, since the configuration tree is
  # balanced against the core tree only after routing.
  lassign [clock_arrival [[lindex $candidates 0 1] getName]] clock
  set launch {}
  if {[info exists plan_memory_inputs]} {
    set inputs {}
    foreach iterm $iterms {
      foreach pattern [dict get $plan_memory_inputs [[$iterm getMTerm] getName]] {
        lappend inputs {*}[get_pins -quiet $macro_name/$pattern]
      }
    }
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      set name [get_full_name $start]
      if {![dict exists $register_clocks $name]} {
        continue
      }
      lassign [clock_arrival $name] start_clock arrival
      if {$start_clock eq $clock} {
        lappend launch $arrival
      }
    }
  }
  if {[llength $launch] > 0} {
    set reference [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
  } else {
    set reference [mean_clock_arrival $clock slow]
  }
  set target [expr {$reference - $plan_memory_lead}]

  # Give the pins their own buffer, and rank its trials by the delay that the
  # nearest net shows through it
  if {$own_leaf} {
    incr memory_index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $plan_memory_buffer] memory_clock_buffer$memory_index]
    set leaf [odb::dbNet_create $block memory_clock_net$memory_index]
    $leaf setSigType CLOCK
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $leaf
    foreach iterm $iterms {
      $iterm connect $leaf
    }
    set driven {}
    foreach candidate $candidates {
      set driver [lindex $candidate 1]
      lappend driven [linsert $candidate end [lindex [clock_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] 1]]
    }
    lassign [lindex $driven 0] net driver distance location start
    hang_memory $iterms $net $location
    set through [expr {[lindex [clock_arrival [lindex $pin_names 0]] 1] - $start}]
    hang_memory $iterms "" ""
    set ranked [lsort -real -index 5 [lmap try $driven {
      lappend try [expr {abs([lindex $try 4] + $through - $target)}]
    }]]
    set candidates [lrange $ranked 0 [expr {$plan_memory_candidates - 1}]]
  } else {
    set candidates [lrange $candidates 0 $plan_memory_candidates]
  }

  # Try each candidate, and of those that bring the pins within
  # plan_memory_slack ps of the best, keep the nearest
  set tries {}
  foreach candidate $candidates {
    lassign $candidate net driver distance location
    hang_memory $iterms $net $location
    lappend tries [list [expr {abs([mean_memory_arrival $pin_names] - $target)}] $distance $candidate]
    hang_memory $iterms "" ""
  }
  set best_gap [lindex [lsort -real -index 0 $tries] 0 0]
  set slack [expr {[info exists plan_memory_slack] ? $plan_memory_slack : 0}]
  set near [lmap try $tries {expr {[lindex $try 0] <= $best_gap + $slack ? $try : [continue]}}]
  lassign [lindex [lsort -real -index 1 $near] 0 2] net driver distance location
  hang_memory $iterms $net $location
  puts [format "cts: %s on %s from %.0f um, arriving %.1f ps against a target of %.1f ps, %d launching registers" \
    [join $pin_names " and "] [$net getName] [expr {double($distance) / $dbu}] [mean_memory_arrival $pin_names] \
    $target [llength $launch]]
}

# Lay each block's clock wire and delay it to the registers' mean less the
# block's own mean insertion delay
source $flow_dir/trees.tcl
foreach file $::env(BLOCK_INSERTION) {
  source $file
}
# The wires leave from the net behind the tree's root buffer, which the port
# alone would drive too weakly for five long loads.
set wires {}
foreach item $block_pins {
  lassign $item iterm source_net
  set loads [lmap load [$source_net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    set source_net [[$buffer findITerm Y] getNet]
  }
  set name [[$iterm getInst] getName]
  lappend wires $iterm [lay_clock_wire $source_net $iterm ${name}_clk_repeater]
}
detailed_placement
estimate_parasitics -placement
if {[llength $wires] > 0} {
  set registers_mean [mean_clock_arrival core_clk slow]
}
foreach {iterm first} $wires {
  set inst [$iterm getInst]
  set target [expr {$registers_mean - $block_insertion([[$inst getMaster] getName],core_clk)}]
  delay_clock_wire $first [$inst getName]/clk $target [$inst getName]_clk_delay
}

# Delay the taps that launch into each engine to the engine's mean at the fast corner
if {[llength $wires] > 0} {
  source $flow_dir/taps.tcl
  report_taps [delay_taps 3] core_clk
  detailed_placement
  estimate_parasitics -placement
}

# Time the tree with the memories, and the port budgets at the new mean arrival
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock [get_clocks *] {
  set name [get_name $clock]
  puts [format "cts: mean register arrival of %s %.1f ps at slow" $name [mean_clock_arrival $name slow]]
}

report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_clock_latency -digits 1 >> $reports/4_cts_skew.rpt

# Repair setup, keeping the trees as built
keep_clock_trees
repair_limits
repair_timing -setup

# Repair hold at the fast corner here where the settings ask
# The delay cells, barred with the other narrow cells elsewhere, serve hold
# repair alone because each brings several times a buffer's delay in its area.
if {"cts" in $plan_hold_stages} {
  set before [llength [hold_cells]]
  unset_dont_use $plan_hold_cells
  repair_hold $plan_hold_margin
  set_dont_use $plan_hold_cells
  puts "cts: hold repair added [expr {[llength [hold_cells]] - $before}] cells"
}
detailed_placement
check_placement -verbose
connect_supplies
check_supplies
estimate_parasitics -placement

# Report the trees and the timing with them
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/4_cts_timing.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -corner fast -digits 1 \
  >> $reports/4_cts_timing.rpt
report_clock_skew -digits 1 >> $reports/4_cts_skew.rpt
run_hook cts_reports

write_stage 4_cts
write_sdc $build/4_cts.sdc
puts [format "tree of %s: setup WNS %.1f ps, TNS %.1f ps at slow, hold WNS %.1f ps at fast" \
  $level [worst_slack -max] [total_negative_slack -max] [worst_slack -min -corner fast]]
