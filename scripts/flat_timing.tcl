# Flat timing of the top with its engines

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "flat_timing: $name is not set"
  }
  return $default
}

proc step {text} {
  puts "flat_timing: $text"
  flush stdout
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set engines [setting FLAT_ENGINES]
set report_file [setting FLAT_REPORT]
set path_count [setting FLAT_PATHS 10]
set started [clock seconds]

# Read the corner's cells and the memories' typical views
step "$mode at the $corner corner: reading Liberty"
foreach lib [setting FLAT_LIBS] {
  read_liberty $lib
}

# Link the top flat, the engines as their own netlist
step "reading [setting FLAT_TOP_NETLIST] and [setting FLAT_ENGINE_NETLIST]"
read_verilog [setting FLAT_ENGINE_NETLIST]
read_verilog [setting FLAT_TOP_NETLIST]
link_design -no_black_boxes [setting FLAT_TOP pilica_prs]
foreach engine $engines {
  if {[get_cells -quiet $engine] eq ""} {
    error "flat_timing: no engine instance $engine"
  }
}
step "linked [llength [get_cells -hierarchical *]] instances"

# Annotate the top, then each engine copy with the engine's parasitics
if {[setting FLAT_PARASITICS spef] eq "spef"} {
  step "reading [setting FLAT_TOP_SPEF]"
  read_spef [setting FLAT_TOP_SPEF]
  foreach engine $engines {
    step "reading [setting FLAT_ENGINE_SPEF] into $engine"
    read_spef -path $engine [setting FLAT_ENGINE_SPEF]
  }

  # Count the drivers without parasitics whose nets have loads, since ports and outputs
  # that drive nothing have no wire to annotate
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set kind ""
  set counts [dict create unannotated 0 partially_unannotated 0]
  set unloaded 0
  foreach line [split $annotation "\n"] {
    if {[regexp {Found \d+ (unannotated|partially unannotated) drivers} $line -> found]} {
      set kind [string map {" " _} $found]
    } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
      set driver [get_pins -quiet $name]
      if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
      } else {
        set net [get_nets -quiet $name]
      }
      set loads 0
      if {$net ne "" && $net ne "NULL"} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
      if {$loads > 0} {
        dict incr counts $kind
      } else {
        incr unloaded
      }
    }
  }
  dict for {kind count} $counts {
    puts "FLAT annotation $mode $corner $kind $count"
  }
  step "$unloaded drivers without parasitics have no load"
} else {
  step "no parasitics: wires count only their pins' capacitance"
}

# Read the mode's constraints after the parasitics, so that set_load holds
set ::clock_tree_built [expr {[setting FLAT_CLOCKS propagated] eq "propagated"}]
step "reading [setting FLAT_SDC]"
read_sdc [setting FLAT_SDC]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  step "ideal clocks"
}

# Give the engines' bin buffers the doubled derate that the engine's own constraints give them,
# because the top's constraints name only its own memories.
set engine_memories [get_lib_cells -quiet */fakeram_256x128]
if {$engine_memories ne ""} {
  set_timing_derate -early -cell_delay 0.90 $engine_memories
  set_timing_derate -late -cell_delay 1.10 $engine_memories
}

# Time the design
step "timing"
report_checks -path_delay max -format end -digits 1 > /dev/null
step "timed in [expr {[clock seconds] - $started}] s"

# Print the worst slack of the whole design, of the top's own endpoints and of each engine's
proc worst {side {pins {}}} {
  set to [expr {[llength $pins] ? [list -to $pins] : {}}]
  set paths [find_timing_paths -path_delay $side {*}$to -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return none
  }
  set path [lindex $paths 0]
  return "[format %.1f [sta::time_sta_ui [$path slack]]] [get_full_name [$path pin]]"
}

set groups [dict create all {}]
set top_cells [get_cells * -filter "ref_name != [get_property [get_cells [lindex $engines 0]] ref_name]"]
dict set groups top [concat [get_pins -of_objects $top_cells -filter "direction == input"] [all_outputs]]
foreach engine $engines {
  dict set groups $engine [get_pins $engine/*/* -filter "direction == input"]
}
foreach {check side} {setup max hold min} {
  dict for {group pins} $groups {
    puts "FLAT $check $mode $corner $group [worst $side $pins]"
  }
}

# Print the worst slack of the paths across the engines' edges, each way, and at
# two ends whose launch or capture no window places
proc worst_through {side pins} {
  set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return none
  }
  set path [lindex $paths 0]
  return "[format %.1f [sta::time_sta_ui [$path slack]]] [get_full_name [$path pin]]"
}
set into {}
set out_of {}
set allowed {}
foreach engine $engines {
  lappend into {*}[get_pins -filter "direction == input" "$engine/re_* $engine/ctx_* $engine/ret_ready"]
  lappend out_of {*}[get_pins -filter "direction == output" "$engine/ret_* $engine/lane_free*"]
  lappend allowed {*}[get_pins -quiet $engine/return_allowed*/D]
}
set seen [get_pins -quiet u_assigner.lane_free_seen*/D]
if {![llength $into] || ![llength $out_of] || ![llength $allowed] || ![llength $seen]} {
  error "flat_timing: the engines' edges or their named ends are missing"
}
foreach {check side} {setup max hold min} {
  puts "FLAT $check $mode $corner into_engines [worst_through $side $into]"
  puts "FLAT $check $mode $corner out_of_engines [worst_through $side $out_of]"
  puts "FLAT $check $mode $corner return_allowed [worst $side $allowed]"
  puts "FLAT $check $mode $corner lane_free_seen [worst $side $seen]"
}
flush stdout

# Write the worst paths
step "writing the worst $path_count paths of each kind to $report_file"
set stream [open $report_file w]
puts $stream "flat timing, mode $mode, corner $corner"
close $stream
foreach side {max min} {
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -format end \
    -digits 1 >> $report_file
  report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $report_file
}
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $report_file
step "done in [expr {[clock seconds] - $started}] s"
puts "FLAT DONE $mode $corner"
