# Functional ECO on the routed top: routing of the changed nets, then repair by mode

source [file join [file dirname [info script]] common.tcl]
set step $::env(ECO_STEP)
set input $::env(INPUT_STAGE)
set output $::env(OUTPUT_STAGE)
set stream [open $::env(ECO_NETS)]
set touched_nets [split [string trim [read $stream]] "\n"]
close $stream

# Read the layout, with extracted wires once it is routed
set ::clock_tree_built 1
read_stage $input [expr {$step ne "route"}]
source $flow_dir/${level}_settings.tcl
if {[info exists ::env(HOLD_MARGIN)] && $::env(HOLD_MARGIN) ne ""} {
  set plan_hold_margin $::env(HOLD_MARGIN)
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports
set scene [expr {[llength $corners] ? [list -corner fast] : {}}]
set slow [expr {[llength $corners] ? [list -corner slow] : {}}]

# Report the worst slacks of both checks
proc eco_slacks {label} {
  puts [format "eco %s %s: setup WNS %.1f ps, hold WNS %.1f ps at fast and %.1f ps at slow, %d slew and capacitance violations" \
    $::step $label [worst_slack -max {*}$::slow] [worst_slack -min {*}$::scene] [worst_slack -min {*}$::slow] \
    [limit_violations]]
}

# Cells that the ECO added so far, and the released ones, which stay as they are
proc is_fill {inst} {
  return [expr {[[$inst getMaster] getName] in $::plan_fill_cells}]
}
if {$step eq "route"} {
  file copy -force $build/1_edit.cells $build/eco_cells.txt
}
set stream [open $build/eco_cells.txt]
set eco_cells [dict create]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set eco_cells $name 1
}
close $stream
set released {}
foreach inst [$block getInsts] {
  if {![dict exists $eco_cells [$inst getName]] && ![is_fill $inst]} {
    lappend released $inst
  }
}

# Take fill out of the rows around the given cells, so that repair finds sites there
proc free_sites {cells reach} {
  set block [ord::get_db_block]
  set fills [dict create]
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      dict lappend fills [[$inst getBBox] yMin] $inst
    }
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set span [expr {int($reach * [$block getDbUnitsPerMicron])}]
  set removed 0
  foreach inst $cells {
    set box [$inst getBBox]
    set row [expr {([$box yMin] / $height) * $height}]
    foreach y [list [expr {$row - $height}] $row [expr {$row + $height}]] {
      if {![dict exists $fills $y]} {
        continue
      }
      set kept {}
      foreach fill [dict get $fills $y] {
        set other [$fill getBBox]
        if {[$other xMax] > [$box xMin] - $span && [$other xMin] < [$box xMax] + $span} {
          odb::dbInst_destroy $fill
          incr removed
        } else {
          lappend kept $fill
        }
      }
      dict set fills $y $kept
    }
  }
  return $removed
}

# Route the nets that the patch made or changed
if {$step eq "route"} {
  foreach {layer share} $plan_route_adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
  global_route -start_incremental
  set rerouted 0
  foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "touched net $name is not in the layout"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  puts "eco route: wires of $rerouted released nets taken up"
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  connect_supplies
  check_placement -verbose
  write_stage $output
  extract_stage $output
  eco_slacks routed
  exit
}

# Repair only what the ECO changed: every released cell is held as it is, and
# only the nets that the ECO made may take cells, besides the released
# endpoints found short of hold below
eco_slacks "before repair"
keep_clock_trees
foreach inst $released {
  $inst setDoNotTouch 1
}
set closed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND CLOCK} && ![string match eco_* $name]} {
    $net setDoNotTouch 1
    incr closed
  }
}
puts "eco $step: [llength $released] released cells and $closed released nets held"

# Let the repair reach the scan links into the new registers, which are released nets
foreach name [dict keys $eco_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {D SI} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
}

# Let the repair reach the released endpoints that this mode now finds short of hold
set reopened 0
foreach path [sta::find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max 0] {
  set iterm [sta::sta_to_db_pin [$path pin]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    continue
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr reopened
  }
}
puts "eco $step: $reopened released endpoints short of hold opened to repair"

# Free the sites beside the endpoints that the repair must reach, and beside
# their drivers, then hold every cell where it stands
set near {}
foreach path [sta::find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $plan_hold_margin] {
  set iterm [sta::sta_to_db_pin [$path pin]]
  if {$iterm eq "NULL" || $iterm eq "" || [[$iterm getNet] isDoNotTouch]} {
    continue
  }
  lappend near [$iterm getInst]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && $driver ne ""} {
    lappend near [$driver getInst]
  }
}
set removed [free_sites [lsort -unique $near] 4.0]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held [$inst getName]
  }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental
if {$step eq "func"} {
  repair_limits -slew_margin 20 -cap_margin 20
}
unset_dont_use $plan_hold_cells
repair_hold $plan_hold_margin
set_dont_use $plan_hold_cells
if {$step eq "func"} {
  repair_timing -setup -setup_margin $plan_eco_setup_margin
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
detailed_placement
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_${step}_congestion.rpt
detailed_route -output_drc $reports/eco_${step}_drc.rpt
puts "eco $step: [llength $added] cells added, $removed fill cells taken out beside [llength [lsort -unique $near]] cells to make room"

# Note the cells that the repair added, and its hold cells
set hold_cells [open $build/hold_buffers.txt a]
set stream [open $build/eco_cells.txt a]
foreach inst $added {
  puts $stream [$inst getName]
  if {[string match hold* [$inst getName]]} {
    puts $hold_cells [$inst getName]
  }
}
close $stream
close $hold_cells

# Fill the touched rows again and check the layout
filler_placement $plan_fill_cells
connect_supplies
check_placement -verbose
check_supplies
write_stage $output
extract_stage $output
eco_slacks repaired
if {$output eq "final"} {
  write_netlist final final
}
