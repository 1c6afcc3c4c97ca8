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

# Place one voltage source a bump on the net's top straps, with the bumps on the same pitch
# in x and y. Without a bump size the source is as wide as the strap.
proc write_bumps {net_name voltage layer_name pitch size path} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [$block getDbUnitsPerMicron]
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box isVia]} {
        continue
      }
      if {[$box getDX] >= [$box getDY]} {
        error "ir_drop: $net_name has a $layer_name strap that is not upright"
      }
      lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set width [expr {[$box getDX] / double($dbu)}]
    }
  }
  if {$size eq ""} {
    set size $width
  }
  set columns [lsort -real -unique $columns]
  if {[llength $columns] < 1} {
    error "ir_drop: $net_name has no $layer_name straps"
  }
  foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    if {abs($right - $left - $pitch) > 0.01} {
      error "ir_drop: $net_name straps at $left and $right um are not one bump pitch ($pitch um) apart"
    }
  }
  set die [$block getDieArea]
  set height [expr {[$die dy] / double($dbu)}]
  set rows [expr {max(1, int(floor($height / $pitch)))}]
  set stream [open $path w]
  set count 0
  foreach x $columns {
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$height / 2 + $pitch * ($row - ($rows - 1) / 2.0)}]
      puts $stream [format "%.3f,%.3f,%.3f,%.4f" $x $y $size $voltage]
      incr count
    }
  }
  close $stream
  step "$count $net_name bumps in [llength $columns] columns from [lindex $columns 0] to\
    [lindex $columns end] um and $rows rows, $pitch um apart, each $size um wide"
}

# Analyze each rail
set pitch [setting IR_BUMP_PITCH ""]
foreach {net_name voltage} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  set options [list -net $net_name -voltage_file $out/$net_name.voltage.csv -error_file $out/$net_name.errors.txt]
  if {$pitch ne ""} {
    write_bumps $net_name $voltage [setting IR_BUMP_LAYER] $pitch [setting IR_BUMP_SIZE] $out/$net_name.vsrc
    lappend options -vsrc $out/$net_name.vsrc
  } else {
    step "$net_name fed at its block pins"
  }
  step "analyzing $net_name"
  analyze_power_grid {*}$options
}
step "done in [expr {[clock seconds] - $started}] s"
puts "IR DONE $level"
