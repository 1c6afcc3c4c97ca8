# Shared set-up of the layout stages

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $build/reports

# Read the technology, the cells and the macros
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# Read the slow corner, and the fast one where a stage repairs hold
set corners {}
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
  set corners {slow fast}
  define_corners {*}$corners
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Run a stage's hook, if the tools provide one
proc run_hook {stage} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set hook $::env(FLOW_HOOKS)/$stage.tcl
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

# Read the functional constraints and the wire values
proc read_constraints {} {
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  # Give M8 and M9 the extraction rules' resistance, which the platform leaves
  # out, so that supply analysis of the top's mesh can run
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  run_hook estimates
  set ::hold_tool_args {}
  set ::design_tool_args {}
  run_hook repair
  set_dont_use $::env(DONT_USE)
}

# Repair slew, capacitance and fanout, with what the tools add to the command
# The test controls are freed from their case analysis meanwhile: the timer
# leaves the nets that case analysis holds still unchecked, and so did the
# repair, while sign-off limits their slew too (460 ps at the top's clock
# multiplexers' select).
proc free_test_controls {} {
  set held {}
  foreach name {test_mode test_scan_en} {
    set port [get_ports -quiet $name]
    if {[llength $port] == 0} {
      continue
    }
    set value [sta::pin_case_logic_value [sta::get_port_pin_error port $port]]
    if {$value in {0 1}} {
      lappend held $name $value
      unset_case_analysis $port
    }
  }
  return $held
}
proc hold_test_controls {held} {
  foreach {name value} $held {
    set_case_analysis $value [get_ports $name]
  }
}
proc repair_limits {args} {
  set held [free_test_controls]
  repair_design {*}$args {*}$::design_tool_args
  hold_test_controls $held
}

# Keep the clock trees as built through the repairs that follow
# Setup repair otherwise moves the clock of a register that narrowly misses,
# and so had put a port register of the top 64.6 ps past the tree's mean,
# against sign-off's 44.4 ps.
proc keep_clock_trees {} {
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set_dont_touch [get_nets [$net getName]]
    incr nets
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} {
      set_dont_touch [get_cells [[$driver getInst] getName]]
    }
  }
  puts "clock trees kept: $nets nets"
}

# Return the layout's hold cells: every cell that a hold repair inserted, the
# layout tool's own padding among them, which keeps its name through resizing,
# and every other cell of a delay cell master
proc hold_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]] || [regexp {^HB[0-9]} [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

# Write a stage's netlist without taps and fillers, and report its size
proc write_netlist {name label} {
  write_verilog -remove_cells [concat $::plan_tap_master $::plan_fill_cells] $::build/$name.v
  set area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isCore] && $cell ne $::plan_tap_master && $cell ni $::plan_fill_cells} {
      incr count
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  puts [format "%s %s: %d cells, %.1f um2, %d hold cells" $label $::level $count $area [llength [hold_cells]]]
}

# Count the slew and capacitance violations, the test controls' nets included
proc limit_violations {} {
  set held [free_test_controls]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  hold_test_controls $held
  return $count
}

# Repair hold to the plan's margin, with what the tools add to the command
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin {*}$::hold_tool_args
}

# Tie every supply pin to its net
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Read the wires that extraction wrote for a stage, at every corner
# The kit has one set of extraction rules, so every corner reads the same file.
proc read_wires {name} {
  set spef $::build/$name.spef
  if {[llength $::corners] == 0} {
    read_spef $spef
  }
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Extract a written stage in a session of its own, as sign-off extracts the
# final layout, and read its wires
# The layout tool's own extraction put the top's long clock nets about 4% under
# sign-off's and moved hold by up to 25 ps, so no stage after routing uses it.
proc extract_stage {name {read 1}} {
  exec env EXTRACT_DEF=$::build/$name.def EXTRACT_SPEF=$::build/$name.spef \
    $::env(EXTRACTOR) -no_splash -threads [thread_count] -exit $::flow_dir/extract.tcl \
    > $::build/logs/extract_$name.log 2>@1
  puts "extracted $name into $::build/$name.spef"
  if {$read} {
    read_wires $name
  }
}

# Read a stage's layout from its DEF, with the plan's settings, and with its
# extracted wires when it is routed; the wires come before the constraints,
# which already time the tree for the port budgets
proc read_stage {name {routed 0}} {
  read_def $::build/$name.def
  connect_supplies
  if {$routed} {
    read_wires $name
  }
  read_constraints
  uplevel #0 [list source $::build/2_floorplan.plan.tcl]
  set_routing_layers -signal [join $::plan_signal_layers -] -clock [join $::plan_clock_layers -]
}

# Write a stage's layout as DEF and database, with its hold cells read from
# the layout, so that a stage redone leaves the same list as a clean build; the
# final stage's list is the level's
proc write_stage {name} {
  write_def $::build/$name.def
  write_db $::build/$name.odb
  set cells [hold_cells]
  set stream [open $::build/$name.hold.txt w]
  puts -nonewline $stream [join $cells "\n"][expr {[llength $cells] ? "\n" : ""}]
  close $stream
  if {$name eq "final"} {
    file copy -force $::build/$name.hold.txt $::build/hold_buffers.txt
  }
}

# Stop on unconnected supply pins
proc check_supplies {args} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

# Stop on macros that overlap, leave the core or miss the grid
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name leaves the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $box]
  }
  puts "macros: [llength $boxes] placed legally"
}
