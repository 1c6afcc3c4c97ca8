# Scan order stage: the chains stitched again along the shift clock tree

source [file join [file dirname [info script]] common.tcl]
set input $::env(INPUT_STAGE)
set output $::env(OUTPUT_STAGE)
set apply [expr {$::env(ORDER_APPLY) eq "1"}]

# Read the balanced layout in shift mode, with its extracted wires once routed
set ::clock_tree_built 1
read_stage $input $apply
source $flow_dir/${level}_settings.tcl
if {!$apply} {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
set work $build/scan_order_$input
file mkdir $work
set settings [exec python3 -c "import json, sys; s = json.load(open(sys.argv\[1\]))\['scan'\]; print(s\['clock'\], s\['inputs'\], s\['outputs'\])" $flow_dir/$level.json]
lassign $settings phase scan_inputs scan_outputs

# Return the cell's output pin
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return a pin's early and late arrival of the phase's rising edge at the fast corner
proc fast_arrival {name} {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $name]
  if {![regexp "\\($::phase \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    error "no arrival of $::phase at $name"
  }
  # An inverting cell turns the clock's rising edge into a falling one
  if {[string is double -strict $rise_early]} {
    return [list $rise_early $rise_late]
  }
  if {[string is double -strict $fall_early]} {
    return [list $fall_early $fall_late]
  }
  error "no arrival of the rising edge of $::phase at $name"
}

# Return a pin's hold slack in ps at the fast corner, or "-" where no path ends there
proc fast_hold_slack {name} {
  set paths [sta::find_timing_paths -to [get_pins $name] -path_delay min -corner fast]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.3f [expr {[[lindex $paths 0] slack] * 1e12}]]
}

# Return the cell that drives the clock pin's net, and the cell above it in the tree
# A cell with one clock input passes the clock on; a cell with more (a clock
# multiplexer) or none ends the tree, and so does a port.
proc tree_parent {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return ""
  }
  set driver [[lindex $inputs 0] getNet]
  set source [$driver getFirstOutput]
  if {$source eq "NULL" || $source eq ""} {
    return ""
  }
  return [$source getInst]
}

# Find the level's scan flops and the tree above each one
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set nodes [dict create]
set stream [open $work/flops.tsv w]
puts $stream "flop\tleaf\tx\ty\tearly_ps\tlate_ps"
set micron [$block getDbUnitsPerMicron]
foreach inst $flops {
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set leaf [[$clock getFirstOutput] getInst]
  lassign [fast_arrival $name/CLK] early late
  set box [$inst getBBox]
  puts $stream [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" $name [$leaf getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] \
    $early $late]
  set node $leaf
  while {$node ne "" && ![dict exists $nodes [$node getName]]} {
    set parent [tree_parent $node]
    dict set nodes [$node getName] [expr {$parent eq "" ? "" : [$parent getName]}]
    set node $parent
  }
}
close $stream
set stream [open $work/nodes.tsv w]
puts $stream "node\tparent\tearly_ps\tlate_ps"
dict for {name parent} $nodes {
  set pin [output_of [$block findInst $name]]
  lassign [fast_arrival $name/[[$pin getMTerm] getName]] early late
  puts $stream "$name\t$parent\t$early\t$late"
}
close $stream
puts "scan order: [llength $flops] flops under [dict size $nodes] tree cells"

# Return the scan input pin or scan output port that a net leads to through
# buffers, inverters and delay cells
proc scan_load {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$current getBTerms] {
      if {[string match "${::scan_outputs}*" [$bterm getName]]} {
        return $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF[HL]x} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[output_of $inst] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return ""
}

# Return the load that begins a scan output port's own branch: the input of the
# port's own output buffer, or the port itself. The buffers behind that one were
# laid for the last flop as stitched before, which can lie across the die from
# the new one (a chain's branch once ran 550 um east and back, 271 ps over the
# core period), so they drop out with the buffers of old links and the closing
# repair buffers the new wire.
proc port_branch {bterm} {
  set net [$bterm getNet]
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [$net getFirstOutput]
  if {$loads != 1 || $driver eq "NULL" || $driver eq ""} {
    return $bterm
  }
  set inst [$driver getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    return $bterm
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# Follow each chain as stitched now from its input port, noting the net that feeds
# its first flop and its output port's branch, and write each link's hold slack
# where a stream is given
proc walk_chains {count stream} {
  set block [ord::get_db_block]
  set ::scan_in_nets [dict create]
  set ::scan_out_hops [dict create]
  set flops 0
  for {set index 0} {$index < $count} {incr index} {
    set net [[$block findBTerm "${::scan_inputs}\[$index\]"] getNet]
    set launch "-"
    set length 0
    while {1} {
      set term [scan_load $net]
      if {$term eq ""} {
        error "chain $index stops after $launch"
      }
      if {[string match *BTerm* [$term getTypeName]]} {
        dict set ::scan_out_hops $index [port_branch $term]
        break
      }
      set inst [$term getInst]
      if {$launch eq "-"} {
        dict set ::scan_in_nets $index [$term getNet]
      }
      if {$stream ne ""} {
        puts $stream [format "%d\t%s\t%s\t%s" $index $launch [$inst getName] [fast_hold_slack [$inst getName]/SI]]
      }
      set launch [$inst getName]
      set net [[$inst findITerm QN] getNet]
      incr length
      incr flops
      if {$length > 1000} {
        error "chain $index runs past 1000 flops"
      }
    }
  }
  return $flops
}

set chain_count 0
while {[$block findBTerm "${scan_inputs}\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "no $scan_inputs ports"
}
set stream [open $work/links.tsv w]
puts $stream "chain\tlaunch\tcapture\tslack_ps"
set old_links [walk_chains $chain_count $stream]
close $stream
if {$old_links != [llength $flops]} {
  error "the chains hold $old_links flops, the layout [llength $flops]"
}
puts "scan order: $chain_count chains as stitched now hold every flop"

# Order the chains along the tree
exec python3 $flow_dir/scan_order.py --flops $work/flops.tsv --nodes $work/nodes.tsv --links $work/links.tsv \
  --plan $build/2_floorplan.plan.json --settings $flow_dir/$level.json --margin $plan_hold_margin \
  --out $work/order.tsv --report $work/order.json >@ stdout 2>@ stderr
if {!$apply} {
  exit
}

# Read the order
set stream [open $work/order.tsv]
gets $stream
set chains [dict create]
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] index name
  dict lappend chains $index $name
}
close $stream
if {[dict size $chains] != $chain_count} {
  error "the order has [dict size $chains] chains, the layout $chain_count"
}

remove_fillers
foreach {layer share} $plan_route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# Take out the hold cells that the setup repair of the earlier stages added on its own
# The level leaves hold to the repair on extracted wires after this stage, but the
# layout tool's setup repair pads ends that miss hold badly as well. Those cells
# were sized against wire estimates, before the trees were balanced and the chains
# ordered, and the repair after this stage judges every end again.
# No hold repair runs before this stage, so every such cell is the setup repair's.
if {[llength $plan_hold_stages] > 0} {
  error "hold repair runs in $plan_hold_stages, before the chains are ordered"
}
set touched [dict create]
set early_holds {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend early_holds [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
if {[llength $early_holds] > 0} {
  remove_buffers {*}$early_holds
}
puts "scan order: [llength $early_holds] hold cells of the setup repair taken out"

# Find the chains' input nets and output branches again, without those cells
walk_chains $chain_count ""

# Take every scan input and each chain's port branch off its net
foreach inst $flops {
  set pin [$inst findITerm SI]
  dict set touched [[$pin getNet] getName] 1
  $pin disconnect
}
dict for {index hop} $scan_out_hops {
  dict set touched [[$hop getNet] getName] 1
  $hop disconnect
}

# Stitch each chain: input net, flop to flop, and the last flop to the port branch
set created 0
dict for {index names} $chains {
  set previous ""
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ordered flop $name is not in the layout"
    }
    if {$previous eq ""} {
      set net [dict get $scan_in_nets $index]
    } else {
      set pin [$previous findITerm QN]
      set net [$pin getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_order_$created"]
        incr created
        $pin connect $net
      }
    }
    [$inst findITerm SI] connect $net
    dict set touched [$net getName] 1
    set previous $inst
  }
  set net [[$previous findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_order_$created"]
    incr created
    [$previous findITerm QN] connect $net
  }
  set hop [dict get $scan_out_hops $index]
  $hop connect $net
  dict set touched [$net getName] 1
}

# Remove the buffers that drove only old links, and the nets left without loads
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      dict unset touched $name
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if {$loads > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} {
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    dict unset touched $name
    odb::dbNet_destroy $net
    set changed 1
  }
}

# Route the changed nets again
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt
puts "scan order: [dict size $touched] nets changed, $rerouted wires taken up, $removed buffers of old links removed"
detailed_route -output_drc $reports/${output}_drc.rpt -verbose 1
filler_placement $plan_fill_cells
connect_supplies
check_placement -verbose
check_supplies

# Write the layout, then judge every link on its extracted wires
write_stage $output
extract_stage $output
set short 0
set worst 1e9
set links 0
dict for {index names} $chains {
  foreach name [lrange $names 1 end] {
    set slack [fast_hold_slack $name/SI]
    if {$slack eq "-"} {
      error "no hold path ends at $name/SI"
    }
    incr links
    if {$slack < $plan_hold_margin} {
      incr short
    }
    set worst [expr {min($worst, $slack)}]
  }
}
puts [format "scan order: %d links on extracted wires, %d under the %g ps margin, worst %.1f ps" \
  $links $short $plan_hold_margin $worst]
