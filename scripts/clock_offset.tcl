# Slack between clk and cfg_clk at one corner

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_offset: $name is not set"
  }
  return $::env($name)
}

proc step {text} {
  puts "clock_offset: $text"
  flush stdout
}

set corner [setting OFFSET_CORNER]
set report_file [setting OFFSET_REPORT]

# Read the corner's cells, the memories and the engine's view
step "$corner: reading Liberty"
foreach lib [setting OFFSET_LIBS] {
  read_liberty $lib
}

# Link the top with its engines as blocks
step "reading [setting OFFSET_NETLIST]"
read_verilog [setting OFFSET_NETLIST]
link_design [setting OFFSET_TOP]

# Annotate the wires before the constraints, so that set_load holds
step "reading [setting OFFSET_SPEF]"
read_spef [setting OFFSET_SPEF]

# Read the functional constraints on the built trees
set ::clock_tree_built 1
step "reading [setting OFFSET_SDC]"
read_sdc [setting OFFSET_SDC]
set_propagated_clock [all_clocks]

# Take the crossings back to each capturing clock's own uncertainty
# The constraints add the offset that the chip may bring between the two clocks on top of it,
# and the slack to be measured is the room left before that offset is spent.
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
  unset_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to]
}

# Write the least slack each way, setup and hold
step "timing"
set stream [open $report_file w]
puts $stream "clock_offset corner $corner"
foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts $stream "crossing $from $to $check none"
      continue
    }
    set worst [lindex $ends 0]
    puts $stream [format "crossing %s %s %s %.1f %d %s %s" $from $to $check [sta::time_sta_ui [$worst slack]] \
      [llength $ends] [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]]]
  }
}
puts $stream "clock_offset done"
close $stream
step "$corner: done, report in $report_file"
