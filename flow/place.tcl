# Placement stage: repair and detailed placement after the scan stitch

source [file join [file dirname [info script]] common.tcl]

read_stage 3_2_stitch
run_hook place

# Buffer every switching port, so that each meets one cell whatever repair
# builds behind it
buffer_ports -inputs -outputs

# Buffer the inputs that the functional constraints hold still and that
# buffer_ports therefore passes over, such as the shift clocks, which switch in
# the test modes. At the top their wires run far along the die, so the buffer
# is a strong one there. The functional clocks get their buffers from the tree.
set block [ord::get_db_block]
set tree_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend tree_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $tree_ports || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell $::env(HELD_PORT_BUFFER) \
      -buffer_name port_buffer -net_name port_buffer
    puts "place: buffer on port [$bterm getName]"
  }
}

# Feed the blocks' scan enable pins through a buffer of their own at the
# port. Otherwise they hang at the end of the buffer chain that serves the
# level's scan flops, which can take more than the top's 1,300 ps of the
# 2,500 ps shift bound. Repair then spaces the wire.
set enable_port [$block findBTerm test_scan_en]
set enable_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm test_scan_en]
  if {$iterm ne "NULL"} {
    $iterm disconnect
    $iterm connect [$enable_port getNet]
    lappend enable_pins [$inst getName]/test_scan_en
  }
}
if {[llength $enable_pins] > 0} {
  set box [$enable_port getBBox]
  set location [list [expr {[ord::dbu_to_microns [$box xMax]] + 2.0}] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -buffer_cell $::env(HELD_PORT_BUFFER) -load_pins [get_pins $enable_pins] \
    -location $location -buffer_name enable_feed -net_name enable_feed
  puts "place: [llength $enable_pins] block scan enable pins fed from the port at $location"
}

# Repair slew, capacitance and fanout, then timing, on placed wires
estimate_parasitics -placement
repair_limits
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Stop on an endpoint without a setup bound
# An endpoint whose hold check alone is cut, as at an asynchronous input
# bounded by set_max_delay, still counts as constrained.
set reports $build/reports
check_setup -verbose > $reports/3_place_check_setup.rpt
check_setup -unconstrained_endpoints -verbose > $reports/3_place_unconstrained.rpt
set stream [open $reports/3_place_unconstrained.rpt]
set unbound {}
foreach line [split [read $stream] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set ends [find_timing_paths -to $pin -path_delay max -unconstrained]
  if {[llength $ends] == 0 || [[lindex $ends 0] is_unconstrained]} {
    lappend unbound $name
  }
}
close $stream
if {[llength $unbound] > 0} {
  error "[llength $unbound] unconstrained endpoints, such as [lindex $unbound 0]"
}
check_macros
check_supplies

# Report timing with ideal clocks, overall and by unit
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/3_place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/3_place_timing.rpt
set table [open $reports/3_place_units.rpt w]
puts $table [format "%-12s %7s %9s  %-60s %s" unit cells "slack/ps" endpoint startpoint]
close [open $reports/3_place_unit_paths.rpt w]
foreach {unit prefix} $plan_units {
  set cells [get_cells -quiet "${prefix}*"]
  if {[llength $cells] == 0} {
    continue
  }
  set ends [get_pins -quiet -of_objects $cells -filter "direction == input"]
  set path [lindex [find_timing_paths -to $ends -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    continue
  }
  puts $table [format "%-12s %7d %9.1f  %-60s %s" $unit [llength $cells] \
    [expr {[$path slack] * 1e12}] [get_full_name [$path endpoint]] \
    [get_full_name [$path startpoint]]]
  report_checks -path_delay max -to $ends -group_path_count 1 -fields {fanout cap slew} \
    -digits 1 >> $reports/3_place_unit_paths.rpt
}
close $table
run_hook place_reports

# Write the layout, its netlist and its constraints
write_stage 3_place
write_verilog -remove_cells [list $plan_tap_master] $build/3_place.v
write_sdc $build/3_place.sdc

# Summarize
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set area 0.0
set count 0
set slvt 0
set occupied 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set occupied [expr {$occupied + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isCore] && ![$master isEndCap] && [$master getName] ne $plan_tap_master} {
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts [format "placed %s: %d cells, %.1f um2, utilization %.1f%%, SLVT %.1f%%, WNS %.1f ps, TNS %.1f ps (ideal clocks, SS)" \
  $level $count $area [expr {100.0 * $occupied / $core_area}] [expr {100.0 * $slvt / $count}] $wns $tns]
