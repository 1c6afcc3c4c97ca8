# Static IR drop in shift mode

proc setting {name {default "-"}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {$default eq "-"} {
    error "ir_drop: $name is not set"
  }
  return $default
}

proc step {text} {
  puts "ir_drop: $text"
  flush stdout
}

set level [setting IR_LEVEL]
set out [setting IR_OUT]
set scale [setting IR_SCALE]
set supply [setting IR_SUPPLY_V]
set started [clock seconds]

# Read the views and the layout
foreach lef [setting IR_LEFS] {
  read_lef $lef
}
foreach lib [setting IR_LIBS] {
  read_liberty $lib
}
step "reading [setting IR_DEF]"
read_def [setting IR_DEF]
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "ir_drop: the layout holds [$block getName], not $level"
}
step "[llength [$block getInsts]] instances"

# Read the extraction rules' resistances and the wires' parasitics
source [setting IR_PLATFORM]/setRC.tcl
# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set spef [setting IR_SPEF ""]
if {$spef ne ""} {
  step "reading $spef"
  read_spef $spef
} else {
  step "estimating wire parasitics from placement"
  estimate_parasitics -placement
}

# Read the shift-mode constraints
read_sdc [setting IR_SDC]

# Set random-fill activity, in which every scan flop output and scan input toggles with
# probability 0.5 in each shift cycle and every other input holds still
set shift_clock [lindex [all_clocks] 0]
set_power_activity -input -activity 0.0
set scan_inputs [get_ports -quiet [setting IR_SCAN_INPUTS]]
if {$scan_inputs eq ""} {
  error "ir_drop: no scan inputs [setting IR_SCAN_INPUTS]"
}
set_power_activity -input_ports $scan_inputs -activity 0.5 -duty 0.5 -clock $shift_clock
set scan_flops [get_cells -quiet * -filter "ref_name =~ SDF*"]
set flop_outputs [get_pins -of_objects $scan_flops -filter "direction == output"]
if {![llength $flop_outputs]} {
  error "ir_drop: no scan flops"
}
set_power_activity -pins $flop_outputs -activity 0.5 -duty 0.5 -clock $shift_clock
step "activity 0.5 per [get_full_name $shift_clock] cycle ([format %.0f [sta::time_sta_ui [$shift_clock period]]] ps) on\
  [llength $flop_outputs] scan flop outputs and [llength $scan_inputs] scan inputs"

# Compute each instance's power, with the macros' and blocks' power as given
set given [setting IR_GIVEN_POWER]
set scene [sta::cmd_scene]
set totals [dict create cells 0.0 given 0.0]
set counts [dict create cells 0 given 0]
set power_file [open $out/power.tsv w]
puts $power_file "instance\tmaster\tpower_w\tscaled_w"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[dict exists $given $master]} {
    set power [dict get $given $master]
    set kind given
  } else {
    set sta_inst [sta::find_instance $name]
    if {$sta_inst eq "NULL"} {
      error "ir_drop: $name is in the layout but not in the timer's network"
    }
    set power [lindex [sta::instance_power $sta_inst $scene] 3]
    set kind cells
  }
  dict set totals $kind [expr {[dict get $totals $kind] + $power}]
  dict incr counts $kind
  if {$power > 0} {
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $power}]
  }
  puts $power_file "$name\t$master\t$power\t[expr {$scale * $power}]"
}
close $power_file
set total [expr {[dict get $totals cells] + [dict get $totals given]}]
puts [format "IR power cells %.4f mW in %d instances" [expr {1e3 * [dict get $totals cells]}] [dict get $counts cells]]
puts [format "IR power given %.4f mW in %d instances" [expr {1e3 * [dict get $totals given]}] [dict get $counts given]]
puts [format "IR power total %.4f mW scaled %.4f mW" [expr {1e3 * $total}] [expr {1e3 * $scale * $total}]]
report_power > $out/report_power.txt

# Feed every top strap of the net that lies wholly under a bump's pad, at points spread
# evenly along the pad; without a source size each source is as wide as its strap
proc write_bumps {net_name voltage layer_name bumps pad points size path} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box isVia]} {
        continue
      }
      if {[$box getDX] >= [$box getDY]} {
        error "ir_drop: $net_name has a $layer_name strap that is not upright"
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box getDX] / double($dbu)}]]
    }
  }
  if {![llength $straps]} {
    error "ir_drop: $net_name has no $layer_name straps"
  }
  set straps [lsort -real -index 0 -unique $straps]

  set stream [open $path w]
  set count 0
  set fed 0
  foreach {bump_net bump_x bump_y} $bumps {
    if {$bump_net ne $net_name} {
      continue
    }
    set under {}
    foreach strap $straps {
      lassign $strap x width
      if {abs($x - $bump_x) + $width / 2 <= $pad / 2 + 0.001} {
        lappend under $strap
      }
    }
    if {![llength $under]} {
      error "ir_drop: no $net_name $layer_name strap lies under the bump at ($bump_x, $bump_y)"
    }
    foreach strap $under {
      lassign $strap x width
      set side [expr {$size eq "" ? $width : $size}]
      for {set point 0} {$point < $points} {incr point} {
        set y [expr {$points == 1 ? $bump_y : $bump_y + $pad * ($point / double($points - 1) - 0.5)}]
        puts $stream [format "%.3f,%.3f,%.3f,%.4f" $x $y $side $voltage]
        incr count
      }
    }
    incr fed
  }
  close $stream
  if {!$fed} {
    error "ir_drop: no $net_name bumps"
  }
  step "$fed $net_name bumps feed [llength $straps] $layer_name straps at $count points, pads $pad um"
}

# Analyze each rail
set bumps [setting IR_BUMPS ""]
foreach {net_name voltage} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  set options [list -net $net_name -voltage_file $out/$net_name.voltage.csv -error_file $out/$net_name.errors.txt]
  if {$bumps ne ""} {
    write_bumps $net_name $voltage [setting IR_BUMP_LAYER] $bumps [setting IR_BUMP_PAD] [setting IR_BUMP_POINTS] \
      [setting IR_BUMP_SIZE] $out/$net_name.vsrc
    lappend options -vsrc $out/$net_name.vsrc
  } else {
    step "$net_name fed at its block pins"
  }
  step "analyzing $net_name"
  analyze_power_grid {*}$options
}
step "done in [expr {[clock seconds] - $started}] s"
puts "IR DONE $level"
