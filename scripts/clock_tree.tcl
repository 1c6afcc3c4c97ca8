# Clock arrivals at every sink

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "clock_tree: $name is not set"
  }
  return $default
}

proc step {text} {
  puts "clock_tree: $text"
  flush stdout
}

set design [setting TREE_DESIGN]
set mode [setting TREE_MODE]
set corner [setting TREE_CORNER]
set engines [setting TREE_ENGINES none]
if {$engines eq "none"} {
  set engines {}
}
set arrivals_file [setting TREE_ARRIVALS]
set started [clock seconds]

# Read the corner's cells and the memories' typical views
step "$design, $mode at $corner: reading Liberty"
foreach lib [setting TREE_LIBS] {
  read_liberty $lib
}

# Link the level, the engines as their own netlist
if {[llength $engines]} {
  step "reading [setting TREE_ENGINE_NETLIST]"
  read_verilog [setting TREE_ENGINE_NETLIST]
}
step "reading [setting TREE_NETLIST]"
read_verilog [setting TREE_NETLIST]
link_design -no_black_boxes $design
foreach engine $engines {
  if {[get_cells -quiet $engine] eq ""} {
    error "clock_tree: no engine instance $engine"
  }
}
step "linked [llength [get_cells -hierarchical *]] instances"

# Annotate the level, then each engine copy with the engine's parasitics
step "reading [setting TREE_SPEF]"
read_spef [setting TREE_SPEF]
foreach engine $engines {
  step "reading [setting TREE_ENGINE_SPEF] into $engine"
  read_spef -path $engine [setting TREE_ENGINE_SPEF]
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
  puts "TREE annotation $kind $count"
}
step "$unloaded drivers without parasitics have no load"

# Read the constraints as before the tree and propagate the clocks afterwards. The port
# references then skip the timing run that finds the register nearest the mean arrival,
# which takes minutes flat and moves no clock arrival.
set ::clock_tree_built 0
step "reading [setting TREE_SDC]"
read_sdc [setting TREE_SDC]
set_propagated_clock [all_clocks]
step "constraints read in [expr {[clock seconds] - $started}] s"

# Find the memories' clock pins
set memory_cells {}
foreach lib_cell [get_lib_cells */*] {
  if {[get_property $lib_cell is_memory]} {
    lappend memory_cells [get_name $lib_cell]
  }
}
set memory_pins {}
foreach name [lsort -unique $memory_cells] {
  foreach cell [get_cells -quiet -hierarchical * -filter "ref_name == $name"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend memory_pins $pin
      }
    }
  }
}
step "[llength $memory_pins] memory clock pins"

# Return the early and late arrival of the clock's rising edge at the pin, at whichever
# transition of the pin it causes, less the edge's own time
proc arrival {pin clock_name edge} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {$name ne $clock_name} {
      continue
    }
    set found {}
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        lappend found [list [expr {$early - $edge}] [expr {$late - $edge}]]
      }
    }
    if {[llength $found] == 1} {
      return [lindex $found 0]
    }
    puts "TREE unclear $clock_name [get_full_name $pin] [llength $found] transitions"
    return {}
  }
  return {}
}

# Find each register's clock pin and the memory pins that a clock reaches
set stream [open $arrivals_file w]
puts $stream "clock\tkind\tpin\tearly_ps\tlate_ps\tport"
set sinks [dict create]

# Leave out registers that drive a generated clock, since they divide the tree rather than end it
set divider_cells [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {![$source is_top_level_port]} {
      dict set divider_cells [get_full_name [$source instance]] 1
    }
  }
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[$clock is_virtual]} {
    puts "TREE clock $name virtual"
    continue
  }
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set registers {}
  set dividers 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[dict exists $divider_cells [get_full_name [$pin instance]]]} {
      incr dividers
    } else {
      lappend registers $pin
    }
  }
  set falling [llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]

  # Measure every sink
  set measured 0
  set memories 0
  set missing 0
  foreach pin $registers {
    set times [arrival $pin $name $edge]
    if {![llength $times]} {
      puts $stream "$name\tunreached\t[get_full_name $pin]\t-\t-\t0"
      incr missing
      continue
    }
    dict set sinks $name [get_full_name $pin] 1
    puts $stream "$name\tregister\t[get_full_name $pin]\t[lindex $times 0]\t[lindex $times 1]\t0"
    incr measured
  }
  foreach pin $memory_pins {
    set times [arrival $pin $name $edge]
    if {![llength $times]} {
      continue
    }
    puts $stream "$name\tmemory\t[get_full_name $pin]\t[lindex $times 0]\t[lindex $times 1]\t0"
    incr memories
  }
  puts "TREE clock $name registers $measured memories $memories unreached $missing falling $falling dividers $dividers"
  step "$name after [expr {[clock seconds] - $started}] s: $measured registers and $memories memories on the rising edge"
  if {$missing} {
    step "$name: $missing registers that take its rising edge get no arrival of it"
  }
  if {$falling || $dividers} {
    step "$name: $falling registers on its falling edge and $dividers dividers left out"
  }
}

# Mark the registers on ports: data pins that an input reaches through logic, and clock pins
# from which logic reaches an output. Clock ports and ports held by case analysis are left out.
if {[setting TREE_PORTS 0]} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_sources} {
      continue
    }
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
      continue
    }
    lappend inputs $port
  }
  set port_pins [dict create]
  set reached {}
  if {[llength $inputs]} {
    set reached [get_fanout -from $inputs -endpoints_only -flat]
  }
  foreach pin $reached {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    foreach other [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      if {[get_property $other is_clock]} {
        dict set port_pins [get_full_name $other] 1
      }
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin direction] eq "input"} {
      dict set port_pins [get_full_name $pin] 1
    }
  }
  set marked 0
  dict for {name pins} $sinks {
    foreach pin [dict keys $pins] {
      if {[dict exists $port_pins $pin]} {
        puts $stream "$name\tport\t$pin\t-\t-\t1"
        incr marked
      }
    }
  }
  puts "TREE ports $marked"
  step "ports marked after [expr {[clock seconds] - $started}] s"
  step "$marked register clock pins on ports, of [llength $inputs] inputs and [llength [all_outputs]] outputs"
}
close $stream

step "done in [expr {[clock seconds] - $started}] s"
puts "TREE DONE $design $mode $corner"
