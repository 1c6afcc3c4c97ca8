# Synthesis of one level

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 8]

# Read the cells, then the macros
# The first library sets the units, so the slow LVT cells come first and the
# macros' views, which count in ns and pF, come last.
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lib [setting SYNTH_MACRO_LIBS] {
  read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]

# Keep every register of the source
# The sign-off's structural check pairs registers by name and can't follow
# merged or inverted ones, and every flop must later take a scan twin.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group the cells by unit
# The floorplan places cells by the path in their names, so units large
# enough to be placed apart keep their module's name, while logic is still
# optimised over their borders.
set_keep_hierarchy -all -across -min_size [setting SYNTH_KEEP_SIZE 3000]

# Read the design
set rtl_options [list -top $top]
foreach box [setting SYNTH_BLACKBOX] {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}[setting SYNTH_RTL]
link_design $top
read_sdc -read_dir [setting SYNTH_SDC_DIR .] [setting SYNTH_SDC]

# Build
synthesize -stages $out/1_synth.stages -removed $out/1_synth.removed.txt

# Write the netlist and reports
write_netlist -flat -paths -noattr $out/1_synth.v
report_cell_usage -flat > $out/1_synth.stat
report_design_area >> $out/1_synth.stat
report_results > $out/1_synth.results
report_checks -path_count 20 -group_path_count 5 > $out/1_synth.timing
report_wns >> $out/1_synth.timing
report_tns >> $out/1_synth.timing
puts "synthesis of $top written to $out/1_synth.v"
