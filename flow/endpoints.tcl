# Endpoint slacks of a routed level in one mode and corner

source [file join [file dirname [info script]] common.tcl]
set mode $::env(MODE)
set corner $::env(CORNER)
set count $::env(ENDPOINT_COUNT)
set out $::env(ENDPOINT_OUT)

# Read the final layout and its wires before anything is timed, either the
# flow's extraction or, to compare, the layout tool's own
set ::clock_tree_built 1
set stage [expr {[info exists ::env(ENDPOINT_STAGE)] ? $::env(ENDPOINT_STAGE) : "final"}]
read_db [expr {[info exists ::env(ENDPOINT_DIR)] ? "$::env(ENDPOINT_DIR)" : $build}]/$stage.odb
source $platform/setRC.tcl
if {[info exists ::env(ENDPOINT_WIRES)] && $::env(ENDPOINT_WIRES) eq "own"} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  read_spef [expr {[info exists ::env(ENDPOINT_DIR)] ? "$::env(ENDPOINT_DIR)" : $build}]/$stage.spef
}
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Write the worst endpoints of each check, one line each
set stream [open $out w]
foreach {side check} {max setup min hold} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
  foreach end $ends {
    set pin [$end pin]
    set start [sta::get_property $end startpoint]
    puts $stream [join [list $check [format %.2f [expr {[$end slack] * 1e12}]] \
      [sta::get_full_name $pin] [sta::get_full_name $start]] \t]
  }
}
close $stream
puts "endpoints of $level in mode $mode at $corner: $out"
