# Hold paths of a layout before a repair pass

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

proc step {text} {
  puts "hold_causes: $text"
  flush stdout
}

# Read the layout, its extracted wires at every corner and the pass's constraints
# The constraints come from a variable of their own, since the layout
# environment already names the functional ones.
set ::clock_tree_built 1
set layout $::env(CAUSE_DEF)
set wires $::env(CAUSE_SPEF)
read_def $layout
connect_supplies
foreach corner $corners {
  read_spef -corner $corner $wires
}
set ::env(SDC) $::env(CAUSE_SDC)
read_constraints
set_propagated_clock [all_clocks]
step [format "%s with %s: hold WNS %.1f ps at fast" [file tail $layout] [file tail $::env(SDC)] \
  [worst_slack -min -corner fast]]

# Report the worst hold path at fast to or through each pin, one line each
set stream [open $::env(CAUSE_PINS)]
set lines [split [string trim [read $stream]] "\n"]
close $stream
set output [open $::env(CAUSE_OUT) w]
set timed 0
set absent 0
set unconstrained 0
foreach line $lines {
  lassign [split $line "\t"] how name
  if {$how eq "port"} {
    set objects [get_ports -quiet $name]
  } else {
    set objects [get_pins -quiet $name]
  }
  if {[llength $objects] == 0} {
    puts $output "$how\t$name\tabsent"
    incr absent
    continue
  }
  set option [expr {$how eq "through" ? "-through" : "-to"}]
  sta::redirect_string_begin
  report_checks -path_delay min -corner fast $option $objects -format json
  set text [sta::redirect_string_end]

  # Keep the report alone, without the messages that the first timing update prints
  set start [string first "\{\"checks\"" $text]
  if {$start < 0 || [string first "\"slack\"" $text] < 0} {
    puts $output "$how\t$name\tunconstrained"
    incr unconstrained
    continue
  }
  puts $output "$how\t$name\t[string map [list "\n" " "] [string range $text $start end]]"
  incr timed
}
close $output
step "$timed pins timed, $absent not in this layout, $unconstrained without a hold path"
step "wrote $::env(CAUSE_OUT)"
